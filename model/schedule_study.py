"""Cycle study of the pass schedules on the window ports as built."""

import random
import sys

from model import mapping as M

PORTS = 8
CREDITS = 4
BUFFER_ENTRIES = 6
DECODER_LATENCY = 16

# The decoder's output stage takes a pass's record 12 cycles after the pass's
# last input beat, three stages ahead of its output register.
RECORD_LATENCY = DECODER_LATENCY - 4

# dispatcher and window latencies
ISSUE_TO_QUEUE = 2
WINDOW_TO_DISPATCHER = 2
DISPATCHER_TO_WINDOW = 1


class RoundRobin:
    """One bank port's pointer: the first requester at or after it wins."""

    def __init__(self):
        self.pointer = 0

    def pick(self, requests):
        if not requests:
            return None
        winner = min(requests, key=lambda port: (port - self.pointer) % PORTS)
        self.pointer = (winner + 1) % PORTS
        return winner


class Pass:
    def __init__(self, block, row, mode, start_beats, step_cycle):
        self.block = block
        self.row = row
        self.mode = mode
        self.start_beats = start_beats
        self.step_cycle = step_cycle
        self.issued = None
        self.port = None
        self.first_read = None
        self.last_read = None
        self.last_write = None
        self.replays = 0
        self.margin = None

    def key(self):
        return (self.block, self.row)

    def first_pair(self):
        return 0 if self.row & 1 else 4

    def write_words(self, beat):
        """Block and block beat of the two words of a write-back beat."""
        return [(self.block - M.codeword_age(self.mode, self.row, index),
                 M.codeword_block_word(self.mode, self.row, index) // 2)
                for index in (2 * beat, 2 * beat + 1)]


class Port:
    """Registers of one window sequencer and the decoder behind it."""

    def __init__(self, index):
        self.index = index
        # command queue and reads
        self.command = None
        self.command_at = None
        self.reading = None
        self.replay_wait = False
        self.read_beat = 0
        self.read_request = None
        self.read_first = False
        self.read_losses = 0
        self.read_promoted = False
        self.pipeline = [None, None, None]
        # credits
        self.taken = 0
        self.inside = 0
        self.returned = 0
        self.accepted = False
        # decoder: records of finished passes and its output stage
        self.records_due = []
        self.decoded = []
        self.out_pending = 0
        self.out_active = False
        self.out_beat = 0
        self.weigh_valid = False
        self.sum_valid = False
        self.wb_valid = False
        self.skid_valid = False
        self.out_accepted = 0
        # write-back buffer and requests
        self.records = []
        self.occupancy = 0
        self.head_free = False
        self.ready = False
        self.arrival = [False, False, False]
        self.pending = 0
        self.write_request = None
        self.write_first = False
        self.write_beat = 0
        self.load_beat = 0
        self.write_queue = []


class Study:
    def __init__(self, modes, gap_chance=0.0, config_chance=0.0, period=None, phase=0, seed=1,
                 saturate=False):
        self.modes = modes
        self.blocks = len(modes)
        self.gap_chance = gap_chance
        self.config_chance = config_chance
        self.period = period
        self.phase = phase
        self.rng = random.Random(seed)
        self.saturate = saturate

    # ingress: the cycle in which the dispatcher sees each beat
    def make_ingress(self):
        times = []
        t = 0
        number = 0
        for _ in range(self.blocks):
            row = []
            for _ in range(M.BLOCK_BEATS):
                if self.period is not None:
                    if number % self.period == self.phase:
                        t += 1
                else:
                    while self.rng.random() < self.gap_chance + self.config_chance:
                        t += 1
                row.append(t)
                t += 1
                number += 1
            times.append(row)
        return times

    def make_entries(self, times):
        """Passes of every step in the dispatcher's order, after the five tests."""
        entries = []
        self.withheld = 0
        for interval in range(self.blocks):
            for step in range(M.SCHEDULE_STEPS):
                start = M.BLOCK_BEATS * interval + 4 * step
                for e in range(M.SCHEDULE_ENTRIES):
                    for mode in (M.STAIRCASE, M.OFEC):
                        block = interval - M.schedule_age(mode, step, e)
                        older = block - M.oldest_age(mode)
                        if block < 0 or self.modes[block] != mode or older < 0:
                            continue
                        if self.modes[older] != mode:
                            self.withheld += 1
                            continue
                        cycle = 0 if self.saturate else times[interval][4 * step]
                        entries.append(Pass(block, M.schedule_row(mode, step, e), mode, start, cycle))
        return entries

    def run(self):
        times = self.make_ingress()
        entries = self.make_entries(times)
        end = times[-1][-1] + 400

        # window-side users of each bank pair, by request cycle
        ingress_at = {}
        egress_at = {}
        for block in range(self.blocks):
            for beat in range(M.BLOCK_BEATS):
                request = times[block][beat] + DISPATCHER_TO_WINDOW + 1
                ingress_at[request] = beat % 8
                if block >= M.SLOTS:
                    egress_at[request] = beat % 8

        # The guard, for a write-back into block b: the last write grant that
        # lands before egress reads beat j of b (the cycle before the window
        # accepts beat j of block b + 8), and the first cycle in which a read of
        # the pass is too late after b's slot was taken.
        def deadline(block, beat):
            if block + M.SLOTS >= self.blocks:
                return None
            return times[block + M.SLOTS][beat] + DISPATCHER_TO_WINDOW - 1

        def taken_read(block):
            if block + M.SLOTS >= self.blocks:
                return None
            return times[block + M.SLOTS][0] + DISPATCHER_TO_WINDOW + 2

        guard = (deadline, taken_read)

        beats_before = []
        flat = [t for row in times for t in row]
        index = 0
        for t in range(end + 1):
            while index < len(flat) and flat[index] < t:
                index += 1
            beats_before.append(index)

        ports = [Port(p) for p in range(PORTS)]
        read_arbiters = [RoundRobin() for _ in range(8)]
        write_arbiters = [RoundRobin() for _ in range(8)]
        queue_full = [False] * PORTS
        last_port = PORTS - 1
        busy = {}
        events = []
        stages = [None, None, None, None]
        head_conflict = False
        walker = 0
        skipped = 0
        late = 0
        issued = []
        finished = []
        write_waits = []
        read_first_waits = []
        conflict_cycles = 0

        def neighbours(p):
            return list(M.neighbours(p.mode, p.block, p.row)) + [p.key()]

        for t in range(end):
            # completions and starts as the dispatcher sees them
            for when, kind, port, key in [e for e in events if e[0] == t]:
                if kind == "start":
                    queue_full[port] = False
                else:
                    busy[key] -= 1
            events = [e for e in events if e[0] > t]

            # Dispatcher. A walker feeds the entries in order through the entry,
            # candidate and mask stages to the head, which issues to the next
            # port with an empty queue unless its conflict flag, registered a
            # cycle earlier, is set. Entries past the cutoff are skipped at the
            # entry stage and at the head.
            def expired(p):
                return not self.saturate and beats_before[t] - p.start_beats >= M.SKIP_CUTOFF_BEATS

            def conflicting(p):
                return not self.saturate and any(busy.get(key, 0) for key in neighbours(p))

            entry, candidate, masked, waiting = stages
            free = [(last_port + k) % PORTS for k in range(1, PORTS + 1)
                    if not queue_full[(last_port + k) % PORTS]]
            skip = waiting is not None and expired(waiting)
            issue = waiting is not None and not head_conflict and not skip and bool(free)
            if waiting is not None and head_conflict:
                conflict_cycles += 1
            head_advance = issue or skip or waiting is None
            mask_advance = head_advance or masked is None
            candidate_advance = candidate is None or mask_advance
            entry_advance = entry is None or candidate_advance
            walk = walker < len(entries) and entries[walker].step_cycle + 1 <= t and entry_advance

            if skip:
                skipped += 1
            if issue:
                p = waiting
                port = free[0]
                last_port = port
                queue_full[port] = True
                p.issued = t
                p.port = port
                ports[port].command = p
                ports[port].command_at = t + ISSUE_TO_QUEUE
                issued.append(p)
            if head_advance:
                head_conflict = masked is not None and (
                    conflicting(masked) or (issue and waiting.key() in neighbours(masked)))
                waiting = masked
            else:
                head_conflict = conflicting(waiting)
            if issue:
                busy[p.key()] = busy.get(p.key(), 0) + 1
            if mask_advance:
                masked = candidate
            if candidate_advance:
                candidate = entry if entry is not None and not expired(entry) else None
                if entry is not None and candidate is None:
                    skipped += 1
            if entry_advance:
                entry = entries[walker] if walk else None
                walker += 1 if walk else 0
            stages = [entry, candidate, masked, waiting]

            # read arbitration on the request registers of this cycle
            read_grant = {}
            by_pair = {}
            for port in ports:
                if port.read_request is not None:
                    by_pair.setdefault(port.read_request, []).append(port)
            for pair, group in by_pair.items():
                if egress_at.get(t) == pair:
                    continue
                later = [q.index for q in group if not q.read_first]
                first = [q.index for q in group if q.read_first]
                winner = read_arbiters[pair].pick(later or first)
                read_grant[winner] = True

            # write arbitration
            write_grant = {}
            by_pair = {}
            for port in ports:
                if port.write_request is not None:
                    by_pair.setdefault(port.write_request, []).append(port)
            for pair, group in by_pair.items():
                if ingress_at.get(t) == pair:
                    continue
                later = [q.index for q in group if not q.write_first]
                first = [q.index for q in group if q.write_first]
                winner = write_arbiters[pair].pick(later or first)
                write_grant[winner] = True

            for port in ports:
                late += self.step_port(port, t, read_grant.get(port.index, False),
                                       write_grant.get(port.index, False), events, guard,
                                       finished, write_waits, read_first_waits)

        steady = [p for p in finished if times[M.SLOTS][0] <= p.issued < times[-M.SLOTS][0]]
        cycles = times[-M.SLOTS][0] - times[M.SLOTS][0]
        turnarounds = [p.last_write - p.first_read + 1 for p in finished]
        return {
            "passes": len(finished),
            "issued": len(issued),
            "skipped": skipped,
            "late": late,
            "passes_per_cycle": len(steady) / cycles,
            "turnaround_max": max(turnarounds),
            "turnaround_min": min(turnarounds),
            "command_to_done_max": max(p.last_write + 2 - (p.issued + 1) for p in finished),
            "margin_min": min(p.margin for p in finished if p.margin is not None),
            "write_wait_max": max(write_waits, default=0),
            "read_first_wait_max": max(read_first_waits, default=0),
            "replays": sum(p.replays for p in finished),
            "conflict_cycles": conflict_cycles,
            "per_port": [sum(1 for p in steady if p.port == q) for q in range(PORTS)],
        }

    def step_port(self, port, t, read_granted, write_granted, events, guard, finished,
                  write_waits, read_first_waits):
        late = 0

        # a beat leaving the crossbar stage reaches the decoder in the next
        # cycle, and beat 0 is dropped there while the decoder holds 4 passes
        cross = port.pipeline[2]
        abort = cross is not None and cross[1] == 0 and port.inside == CREDITS
        emit = cross is not None and not abort
        if emit and cross[1] == 7:
            port.records_due.append((t + 1 + RECORD_LATENCY, cross[0]))

        # decoder output stage: beat issue, weight and sum stages, then the
        # output register with a skid register behind it
        record_valid = bool(port.records_due) and port.records_due[0][0] == t
        if record_valid:
            port.decoded.append(port.records_due.pop(0)[1])
        accept = port.wb_valid and port.ready
        if accept:
            if port.out_accepted % 8 == 0:
                port.write_queue.append(port.decoded.pop(0))
            port.out_accepted += 1
        advance = not port.skid_valid
        can_issue = port.out_active or port.out_pending > 0
        issue = advance and can_issue
        issue_start = issue and not port.out_active
        output_load = not port.wb_valid or port.ready
        arrival = advance and port.sum_valid
        port.out_pending += (1 if record_valid else 0) - (1 if issue_start else 0)
        if issue:
            beat = port.out_beat if port.out_active else 0
            port.out_active = beat != 7
            port.out_beat = beat + 1
        if advance:
            port.sum_valid = port.weigh_valid
            port.weigh_valid = can_issue
        skid = port.skid_valid
        if output_load:
            port.wb_valid = skid or arrival
        port.skid_valid = (not output_load) if skid else (arrival and not output_load)
        leave = port.accepted and port.returned == 7

        # the next command is taken when the reads end and a credit is due
        finishing = read_granted and port.read_beat == 7
        credit = port.taken - (1 if port.returned >= 4 else 0) < CREDITS
        command_valid = port.command is not None and port.command_at <= t
        take = command_valid and (port.reading is None or finishing) and credit

        if read_granted and port.read_beat == 0:
            port.reading.first_read = t
            read_first_waits.append(t - port.read_since)
        if read_granted:
            port.reading.last_read = t

        reading = port.reading
        read_beat = port.read_beat
        replay_wait = port.replay_wait
        if abort:
            replay_wait = True
            read_beat = 0
            reading.replays += 1
        elif take:
            reading = port.command
            read_beat = 0
            port.command = None
            events.append((t + 1 + WINDOW_TO_DISPATCHER, "start", port.index, None))
        elif read_granted:
            read_beat = (read_beat + 1) % 8
            if read_beat == 0:
                reading = None
        elif port.inside != CREDITS:
            replay_wait = False
        if not abort and (take or read_granted or (port.replay_wait and not replay_wait)):
            port.read_since = t + 1

        # granted reads on their way to the crossbar stage
        if abort:
            port.pipeline = [None, None, None]
        else:
            granted = (port.reading, port.read_beat) if read_granted else None
            port.pipeline = [granted] + port.pipeline[:2]

        # credits, counted a cycle late
        if emit and cross[1] == 0:
            port.inside += 1
        if leave:
            port.inside -= 1
        port.taken += (1 if take else 0) - (1 if leave else 0)
        if port.accepted:
            port.returned = (port.returned + 1) % 8

        # buffer occupancy and the registered ready
        free = write_granted
        occupancy_next = port.occupancy + (1 if port.accepted else 0) - (1 if port.head_free else 0)
        ready_next = (occupancy_next + (1 if port.ready else 0) < BUFFER_ENTRIES) or free

        # A granted write-back beat is late after egress has read one of its
        # words, and every beat of a pass is late whose slot was taken while
        # its reads went on.
        if free:
            p = port.records[0]
            write_waits.append(t - port.write_since)
            deadline, taken_read = guard
            marked = any(taken_read(block) is not None and p.last_read >= taken_read(block)
                         for block in (p.block, p.block - M.oldest_age(p.mode)))
            margins = [deadline(block, beat) - t for block, beat in p.write_words(port.write_beat)
                       if deadline(block, beat) is not None]
            if marked or (margins and min(margins) < 0):
                late += 1
            if margins:
                p.margin = min(margins) if p.margin is None else min(p.margin, min(margins))
            if port.write_beat == 7:
                p.last_write = t
                port.records.pop(0)
                finished.append(p)
                events.append((t + WINDOW_TO_DISPATCHER, "done", port.index, p.key()))

        # write-back requests, four cycles after a beat is counted
        load = (port.write_request is None or free) and (port.pending > 0 or port.arrival[2])
        pending = port.pending + (1 if port.arrival[2] else 0) - (1 if load else 0)
        if load:
            if port.load_beat == 0:
                port.records.append(port.write_queue.pop(0))
            p = port.records[-1]
            port.write_request = (p.first_pair() + port.load_beat) % 8
            port.write_first = port.load_beat == 0
            port.write_beat = port.load_beat
            port.load_beat = (port.load_beat + 1) % 8
            port.write_since = t + 1
        elif free:
            port.write_request = None
        elif port.write_request is not None:
            port.write_first = False

        # register updates
        port.arrival = [port.accepted] + port.arrival[:2]
        port.pending = pending
        port.accepted = accept
        port.occupancy = occupancy_next
        port.head_free = free
        port.ready = ready_next
        port.reading = reading
        port.replay_wait = replay_wait
        port.read_beat = read_beat
        refused = port.read_request is not None and port.read_first and not read_granted
        request = reading is not None and not replay_wait
        promoted = (request and read_beat == 0 and not take
                    and (port.read_promoted or (refused and port.read_losses == 3)))
        port.read_losses = (port.read_losses + 1) % 4 if refused else 0
        port.read_promoted = promoted
        if request:
            port.read_request = (reading.first_pair() + read_beat) % 8
            port.read_first = read_beat == 0 and not promoted
        else:
            port.read_request = None
        return late


BLOCKS = 48
RANDOM_SEEDS = 10
TURNAROUND_LIMIT = 65


def cases():
    """Rows of the table, each a list of runs whose worst figures it shows."""
    staircase = [M.STAIRCASE] * BLOCKS
    ofec = [M.OFEC] * BLOCKS
    mixed = [(b // 6) % 2 for b in range(BLOCKS)]
    yield "Staircase, full rate", [Study(staircase)]
    yield "OFEC, full rate", [Study(ofec)]
    yield "Mode change every 6 blocks", [Study(mixed)]
    for name, modes in (("Staircase", staircase), ("OFEC", ofec)):
        yield f"{name}, idle before beat 32k+j, every j", \
            [Study(modes, period=32, phase=j) for j in range(32)]
        yield f"{name}, idle every 9 to 65 beats", \
            [Study(modes, period=period, phase=3) for period in (9, 12, 17, 25, 33, 65)]
        for rate in (0.02, 0.05):
            yield f"{name}, {100 * rate:.0f}% gaps and packets", \
                [Study(modes, rate / 2, rate / 2, seed=seed) for seed in range(RANDOM_SEEDS)]
        yield f"{name}, 10% gaps, 2% packets", [Study(modes, 0.1, 0.02, seed=3)]
    yield "Staircase, capacity", [Study(staircase, saturate=True)]
    yield "OFEC, capacity", [Study(ofec, saturate=True)]


def main():
    failed = False
    header = ("Case", "Runs", "Passes a cycle", "Skipped", "Late", "Turnaround", "Command to done",
              "Margin", "Write wait", "Read wait", "Rereads")
    print(" | ".join(header))
    for name, runs in cases():
        results = [study.run() for study in runs]
        capacity = runs[0].saturate
        skipped = sum(r["skipped"] for r in results)
        late = sum(r["late"] for r in results)
        failing = sum(1 for r in results if r["skipped"] or r["late"])
        turnaround = max(r["turnaround_max"] for r in results)
        rate = min(r["passes_per_cycle"] for r in results)
        row = (name, f"{len(runs)}", f"{rate:.3f}", f"{skipped}", f"{late}" + (f" in {failing}" if failing else ""),
               f"{min(r['turnaround_min'] for r in results)} to {turnaround}",
               "n/a" if capacity else f"{max(r['command_to_done_max'] for r in results)}",
               "n/a" if capacity else f"{min(r['margin_min'] for r in results)}",
               f"{max(r['write_wait_max'] for r in results)}",
               f"{max(r['read_first_wait_max'] for r in results)}",
               f"{sum(r['replays'] for r in results)}")
        print(" | ".join(row), flush=True)
        if not capacity and (skipped or late or turnaround > TURNAROUND_LIMIT):
            failed = True
    print("STUDY FAIL" if failed else "STUDY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
