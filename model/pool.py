"""Cycle-stepped, arbitration-free model of fec_pool at its ports."""

from dataclasses import dataclass, field, replace

from model import mapping
from model.chase import chase_pass

CONFIG_TYPE = 0x5C
DEFAULT_SCALE = 8
RESET_EDGES = 4
BLOCK_BEATS = 64
WORD_VALUES = 16
ROW_INFO_VALUES = 111
DATA_BEATS = 56
INFO_BITS = 1776
FULL_MASK = 0xFFFFFFFF

# A block closed short after fewer beats than this shortens the span from a pass's step
# to the reuse of its oldest slot (116 beats in the staircase) below the cutoff plus the
# longest pass (32 + 68 beats). In OFEC the span is 100 beats, so every short block counts.
SHORT_SAFE_BEATS = 48
UNSURE_INTERVALS_BEFORE = 2
UNSURE_INTERVALS_AFTER = 2

# status word fields as (low bit, width)
WORD_NUMBER = (29, 3)
BLOCK_NUMBER = (21, 8)
BLOCK_MODE = (20, 1)
BLOCK_PASSES = (17, 3)
BLOCK_SCALE = (13, 4)
SENSOR_ENABLE = (12, 1)
SENSOR_SELECT = (10, 2)
MALFORMED = (21, 8)
REJECTED = (13, 8)
FRAMING = (0, 13)
SKIPPED = (13, 16)
LATE = (0, 13)
TURNAROUND = (21, 8)
WITHHELD = (5, 16)
CYCLES = (0, 29)
PORT_PASSES = (21, 14, 7, 0)
PORT_PASS_WIDTH = 7

# The unreached steps of a short block are judged in the cycles after its closing in_first
# against the window as it is then, so an entry whose named or older block a later close
# replaces within them may count or not.
JUDGE_CYCLES = 16

# window ports at each sizing: partition k sits on ports 2k and 2k+1, with only 2k
# connected at one decoder a partition
PORTS = 8


def field_mask(place):
    low, width = place
    return ((1 << width) - 1) << low


def put(place, value):
    low, width = place
    limit = (1 << width) - 1
    return (min(value, limit) if value >= 0 else 0) << low


def wrap(place, value):
    low, width = place
    return (value & ((1 << width) - 1)) << low


@dataclass
class Settings:
    mode: int = mapping.STAIRCASE
    passes: int = 3
    scale: int = DEFAULT_SCALE


@dataclass
class Block:
    number: int
    slot: int
    mode: int
    passes: int
    scale: int
    beats: int = 0


@dataclass
class Egress:
    """One expected egress beat."""
    data: int
    mask: int
    first: bool
    status: bool
    epoch: int
    sampled: int = 0
    cycle: int = 0
    sources: tuple = ()


@dataclass
class Packet:
    """An accepted configuration packet, for the sensor model."""
    cycle: int
    epoch: int
    enable: int
    select: int


@dataclass
class Line:
    """One ingress cycle."""
    valid: bool = False
    first: bool = False
    config: bool = False
    data: int = 0
    core_reset: bool = False
    sensor_reset: bool = False


def config_word(passes, mode, scale, enable=0, select=0, kind=CONFIG_TYPE, reserved=0):
    return ((passes & 7) | ((mode & 1) << 3) | ((scale & 15) << 4) | ((enable & 1) << 8)
            | ((select & 3) << 9) | (reserved << 11) | ((kind & 0xFF) << 120))


@dataclass
class Counters:
    """Event counts with the cycle of each event, so that status sampling sees only
    events of earlier cycles."""
    events: dict = field(default_factory=dict)

    def add(self, name, cycle, count=1):
        self.events.setdefault(name, []).append((cycle, count))

    def before(self, name, cycle):
        return sum(count for when, count in self.events.get(name, []) if when < cycle)

    def total(self, name):
        return sum(count for _, count in self.events.get(name, []))


class Pool:
    def __init__(self, max_passes=3, ports=tuple(range(PORTS))):
        self.max_passes = max_passes
        self.ports = tuple(ports)

        # A case may state that its traffic leaves every port queue empty when a command is
        # sent, so that the round robin alone places the passes, or that no pass can miss
        # its cutoff around its short blocks, so that the skipped count stays exact.
        self.exact_ports = False
        self.exact_skips = False

        # bank contents survive a reset, and None marks a word never written
        self.memory = [[None] * mapping.BLOCK_WORDS for _ in range(mapping.SLOTS)]

        # the pass that last wrote each word (None after an ingress write), the words
        # that each pass read, and the blocks closed short
        self.writer = [[None] * mapping.BLOCK_WORDS for _ in range(mapping.SLOTS)]
        self.pass_inputs: list[frozenset] = []
        self.pass_interval: list[tuple[int, int]] = []
        self.short_blocks: list[tuple[int, int, bool]] = []
        self.cycle = 0
        self.epoch = 0
        self.in_reset = False
        self.egress: list[Egress] = []
        self.packets: list[Packet] = []
        self.core_resets: list[tuple[int, int]] = []
        self.sensor_resets: list[tuple[int, int]] = []
        self.pass_log: list[tuple] = []
        self.left: list[tuple] = []
        self.history: dict = {}
        self.reset_core()

    # reset

    def reset_core(self):
        self.edge = 0
        self.settings = Settings(passes=self.max_passes)
        self.sensor_enable = 0
        self.sensor_select = 0
        self.blocks: list[Block | None] = [None] * mapping.SLOTS
        self.current: Block | None = None
        self.next_number = 0
        self.leaving: list[Egress] = []
        self.counters = Counters()
        self.framing_seen = False
        self.sensor_used = False
        self.skips_open = False
        self.judged: list[tuple[int, list[tuple[int, int]]]] = []
        self.next_port = 0

    # one clock cycle

    def step(self, line: Line):
        if line.sensor_reset:
            if not self.sensor_resets or self.sensor_resets[-1][1] != self.cycle:
                self.sensor_resets.append((self.cycle, self.cycle + 1))
            else:
                self.sensor_resets[-1] = (self.sensor_resets[-1][0], self.cycle + 1)

        if line.core_reset:
            if not self.in_reset:
                self.epoch += 1
                self.core_resets.append((self.cycle, self.cycle + 1))
            else:
                self.core_resets[-1] = (self.core_resets[-1][0], self.cycle + 1)
            self.in_reset = True
            self.reset_core()
        else:
            self.in_reset = False
            self.edge += 1
            if line.valid and self.edge > RESET_EDGES:
                if line.config:
                    self.configure(line)
                else:
                    self.soft_beat(line)

        self.cycle += 1

    # configuration packets

    def configure(self, line: Line):
        data = line.data
        kind = (data >> 120) & 0xFF
        reserved = (data >> 11) & ((1 << 109) - 1)
        if line.first or kind != CONFIG_TYPE or reserved:
            self.counters.add("malformed", self.cycle)
            return

        passes = data & 7
        if passes > self.max_passes:
            self.counters.add("rejected", self.cycle)
            return

        self.settings = Settings(mode=(data >> 3) & 1, passes=passes, scale=(data >> 4) & 15)
        self.sensor_enable = (data >> 8) & 1
        self.sensor_select = (data >> 9) & 3
        self.sensor_used |= bool(self.sensor_enable)
        self.packets.append(Packet(self.cycle, self.epoch, self.sensor_enable, self.sensor_select))

    # soft-value beats

    def soft_beat(self, line: Line):
        if line.first:
            self.start_block()
        elif self.current is None or self.current.beats >= BLOCK_BEATS:
            self.counters.add("framing", self.cycle)
            self.framing_seen = True
            return

        block = self.current
        beat = block.beats
        if beat < len(self.leaving):
            self.egress.append(replace(self.leaving[beat], cycle=self.cycle))

        words = self.memory[block.slot]
        for half in range(2):
            value = (line.data >> (64 * half)) & ((1 << 64) - 1)
            words[mapping.ingress_word(beat, half)] = [(value >> (4 * i)) & 15 for i in range(WORD_VALUES)]
            self.writer[block.slot][mapping.ingress_word(beat, half)] = None
        block.beats += 1

        if beat % 4 == 0:
            self.run_step(block.number, beat // 4, self.cycle)

    def start_block(self):
        closed = self.current if self.current is not None and self.current.beats < BLOCK_BEATS else None
        if closed is not None:
            self.counters.add("framing", self.cycle)
            self.framing_seen = True
            staircase = all(b.mode == mapping.STAIRCASE for b in self.blocks if b is not None)
            safe = staircase and closed.beats >= SHORT_SAFE_BEATS
            self.short_blocks.append((self.epoch, closed.number, safe))

        number = self.next_number
        self.next_number += 1
        slot = number % mapping.SLOTS
        replaced = self.blocks[slot]
        self.leaving = self.leave(replaced) if replaced is not None else []

        self.current = Block(number, slot, self.settings.mode, self.settings.passes, self.settings.scale)
        self.blocks[slot] = self.current
        self.history[(self.epoch, number)] = self.current

        # entries judged in the last cycles that lose a block now may count or not
        if replaced is not None:
            for cycle, entries in self.judged:
                if self.cycle - cycle <= JUDGE_CYCLES and any(replaced.number in pair for pair in entries):
                    self.skips_open = True

        # unreached steps of the closed block, judged with the new block in its slot
        if closed is not None:
            entries = []
            for step in range(mapping.SCHEDULE_STEPS):
                if 4 * step >= closed.beats:
                    entries += self.run_step(closed.number, step, self.cycle, skip=True)
            self.judged.append((self.cycle, entries))

    # pass schedule

    def block(self, number):
        if number < 0:
            return None
        found = self.blocks[number % mapping.SLOTS]
        return found if found is not None and found.number == number else None

    def run_step(self, interval, step, cycle, skip=False):
        """Passes of one step, or with skip the entries that count as skipped, returned as
        the numbers of their named and older blocks."""
        counted = []
        for entry in range(mapping.SCHEDULE_ENTRIES):
            for mode in (mapping.STAIRCASE, mapping.OFEC):
                number, row, number_of_pass = mapping.schedule(mode, interval, step)[entry]
                own = self.block(number)
                if own is None or own.mode != mode or number_of_pass > own.passes:
                    continue
                older = self.block(number - mapping.oldest_age(mode))
                if older is None:
                    continue
                if older.mode != mode:
                    if not skip:
                        self.counters.add("withheld", cycle)
                    continue
                if skip:
                    self.counters.add("skipped", cycle)
                    counted.append((own.number, older.number))
                    continue
                self.decode(own, row, mode, number_of_pass, interval)
        return counted

    def decode(self, own: Block, row, mode, number_of_pass, interval):
        places = []
        values = []
        for number, word in mapping.codeword_words(mode, own.number, row):
            holder = self.block(number)
            content = self.memory[holder.slot][word]
            if content is None:
                raise ValueError(f"codeword ({own.number}, {row}) reads word {word} of block {number}, "
                                 "which holds data from before the reset")
            places.append((holder.slot, word))
            values += content

        result = chase_pass(values, own.scale)
        index = len(self.pass_log)
        self.pass_inputs.append(frozenset(self.writer[slot][word] for slot, word in places) - {None})
        self.pass_interval.append((self.epoch, interval))
        for k, (slot, word) in enumerate(places):
            self.memory[slot][word] = result[WORD_VALUES * k:WORD_VALUES * (k + 1)]
            self.writer[slot][word] = index
        self.counters.add("passes", self.cycle)
        self.counters.add(f"port {self.ports[self.next_port]}", self.cycle)
        self.next_port = (self.next_port + 1) % len(self.ports)
        self.pass_log.append((self.epoch, own.number, row, number_of_pass))

    # egress

    def leave(self, block: Block) -> list[Egress]:
        words = self.memory[block.slot]
        bits = []
        writers = []
        for row in range(mapping.ROWS):
            for x in range(ROW_INFO_VALUES):
                content = words[8 * row + x // WORD_VALUES]
                if content is None:
                    raise ValueError(f"block {block.number} leaves with a word from before the reset")
                bits.append((content[x % WORD_VALUES] >> 3) & 1)
                writers.append(self.writer[block.slot][8 * row + x // WORD_VALUES])
        self.left.append((self.epoch, block.number, list(bits)))
        bits += [0] * (32 * DATA_BEATS - INFO_BITS)

        status = self.status_words(block)
        beats = []
        data_beat = 0
        for beat in range(BLOCK_BEATS):
            if mapping.status_beat(beat):
                value, mask = status[mapping.status_index(beat)]
                beats.append(Egress(value, mask, False, True, self.epoch, self.cycle))
            else:
                word = 0
                sources = {}
                for k in range(32):
                    word |= bits[32 * data_beat + k] << k
                    if 32 * data_beat + k < INFO_BITS and writers[32 * data_beat + k] is not None:
                        writer = writers[32 * data_beat + k]
                        sources[writer] = sources.get(writer, 0) | (1 << k)
                beats.append(Egress(word, FULL_MASK, beat == 0, False, self.epoch, self.cycle,
                                    sources=tuple(sources.items())))
                data_beat += 1
        return beats

    # passes that the interface leaves open around short blocks

    def unsure_passes(self) -> set[int]:
        """Passes that may have been skipped, or may have read or written words late: every
        pass of the intervals around a block closed short, and every pass that read a word
        written by one of them."""
        intervals = set()
        for epoch, number, safe in self.short_blocks:
            if not safe:
                for interval in range(number - UNSURE_INTERVALS_BEFORE, number + UNSURE_INTERVALS_AFTER + 1):
                    intervals.add((epoch, interval))
        unsure = set()
        for index, inputs in enumerate(self.pass_inputs):
            if self.pass_interval[index] in intervals or inputs & unsure:
                unsure.add(index)
        return unsure

    def data_mask(self, beat: Egress, unsure: set[int]) -> int:
        mask = beat.mask
        for writer, bits in beat.sources:
            if writer in unsure:
                mask &= ~bits
        return mask

    def status_words(self, block: Block):
        now = self.cycle
        count = self.counters.before
        words = []

        # settings
        value = (wrap(BLOCK_NUMBER, block.number) | put(BLOCK_MODE, block.mode) | put(BLOCK_PASSES, block.passes)
                 | put(BLOCK_SCALE, block.scale) | put(SENSOR_ENABLE, self.sensor_enable)
                 | put(SENSOR_SELECT, self.sensor_select))
        words.append((value, FULL_MASK))

        # sensor reading: with the sensor never enabled since the reset, nothing can have arrived
        words.append((0, FULL_MASK if not self.sensor_used else field_mask(WORD_NUMBER) | 0x000FF000))

        # configuration and framing
        value = put(MALFORMED, count("malformed", now)) | put(REJECTED, count("rejected", now)) \
            | put(FRAMING, count("framing", now))
        words.append((value, FULL_MASK))

        # skips and late write-backs, not predicted after a framing error unless the case
        # keeps every pass within its cutoff
        value = put(SKIPPED, count("skipped", now))
        mask = FULL_MASK
        if self.framing_seen:
            mask &= ~field_mask(LATE)
            judging = any(0 < now - cycle <= JUDGE_CYCLES for cycle, _ in self.judged)
            if not self.exact_skips or self.skips_open or judging:
                mask &= ~field_mask(SKIPPED)
        words.append((value, mask))

        # turnaround (timing) and withheld passes
        value = put(WITHHELD, count("withheld", now))
        words.append((value, FULL_MASK & ~field_mask(TURNAROUND)))

        # passes per port, placed by the round robin alone only where the case says so
        for first in (0, 4):
            value = 0
            mask = field_mask(WORD_NUMBER) | (1 << 28)
            if self.exact_ports:
                for port, low in zip(range(first, first + 4), PORT_PASSES):
                    value |= wrap((low, PORT_PASS_WIDTH), count(f"port {port}", now))
                    mask |= field_mask((low, PORT_PASS_WIDTH))
            words.append((value, mask))

        # cycles since the first edge that can take a beat
        words.append((wrap(CYCLES, self.edge - RESET_EDGES - 1), FULL_MASK))

        return [((value | (index << WORD_NUMBER[0])) & FULL_MASK, mask | field_mask(WORD_NUMBER))
                for index, (value, mask) in enumerate(words)]
