"""Word-to-bank mapping, codeword mappings and pass schedules (as rtl/fec_map_pkg.sv)."""

STAIRCASE = 0
OFEC = 1

BANKS = 16
SLOTS = 8
BLOCK_BEATS = 64
BLOCK_WORDS = 128
ROWS = 16
SCHEDULE_STEPS = 16
SCHEDULE_ENTRIES = 3
SKIP_CUTOFF_BEATS = 32
STATUS_BEATS = (3, 7, 15, 23, 31, 39, 47, 55)


def ingress_word(beat, half):
    return 2 * beat + half


def word_bank(word):
    return word & 15


def word_offset(word):
    return word >> 4


def word_address(slot, word):
    return 8 * slot + word_offset(word)


def info_values(word):
    column = word & 7
    if column == 6:
        return 15
    if column == 7:
        return 0
    return 16


def oldest_age(mode):
    return 2 if mode == OFEC else 1


def older_row(mode, row, index):
    far = (index >> 2) & 1 if mode == OFEC else index & 1
    return row ^ (1 | (far << 1))


def codeword_age(mode, row, index):
    return 0 if index >= 8 else oldest_age(mode)


def codeword_block_word(mode, row, index):
    if index >= 8:
        return 8 * row + index - 8
    return 8 * older_row(mode, row, index) + index


def codeword_bank(row, index):
    return index ^ (0 if row & 1 else 8)


def codeword_words(mode, block, row):
    """The 16 (block, word) pairs of codeword (block, row), in position order."""
    return [(block - codeword_age(mode, row, k), codeword_block_word(mode, row, k)) for k in range(16)]


def neighbour_age(mode, row, index):
    age = oldest_age(mode)
    return -age if index >= 8 else age


def neighbour_row(mode, row, index):
    return older_row(mode, row, index & 7)


def neighbours(mode, block, row):
    """Codewords that share a word with codeword (block, row)."""
    found = set()
    for k in range(16):
        found.add((block - neighbour_age(mode, row, k), neighbour_row(mode, row, k)))
    return sorted(found)


def schedule_age(mode, step, entry):
    if mode == STAIRCASE:
        return (1, 3, 5)[entry]
    early = step < 4
    if early:
        return (1, 2, 5)[entry]
    return (0, 1, 4)[entry]


def schedule_row(mode, step, entry):
    return (step - 4) % 16 if mode == OFEC else step


def schedule_pass(mode, step, entry):
    return entry + 1


def schedule(mode, interval, step):
    """Entries of one step as (block, row, pass) in issue order."""
    return [(interval - schedule_age(mode, step, e), schedule_row(mode, step, e), schedule_pass(mode, step, e))
            for e in range(SCHEDULE_ENTRIES)]


def deadline_beat(mode, block, row):
    """Global ingress beat at which egress reaches the first word that codeword (block, row)
    touches in its oldest block (block m leaves while block m + 8 arrives)."""
    age = oldest_age(mode)
    rows = {older_row(mode, row, k) for k in range(8)}
    return BLOCK_BEATS * (block - age + SLOTS) + 4 * min(rows)


def status_beat(beat):
    return beat in STATUS_BEATS


def status_index(beat):
    return STATUS_BEATS.index(beat)


def check():
    """Check the mapping and schedule rules that the specification states."""
    for mode in (STAIRCASE, OFEC):
        uses = {}
        for row in range(ROWS):
            banks = [codeword_bank(row, k) for k in range(16)]
            assert sorted(banks) == list(range(16)), (mode, row)
            for k in range(16):
                word = codeword_block_word(mode, row, k)
                assert word_bank(word) == banks[k]
                uses.setdefault((codeword_age(mode, row, k), word), []).append((row, k))
            for k in range(8):
                pair = {codeword_bank(row, 2 * k) >> 1, codeword_bank(row, 2 * k + 1) >> 1}
                assert pair == {(k ^ (0 if row & 1 else 4))}
        age = oldest_age(mode)
        for word in range(BLOCK_WORDS):
            assert len(uses[(0, word)]) == 1 and len(uses[(age, word)]) == 1, (mode, word)
        for row in range(ROWS):
            for other_block, other_row in neighbours(mode, 100, row):
                assert (100, row) in neighbours(mode, other_block, other_row)
    for beat in range(BLOCK_BEATS):
        assert word_bank(ingress_word(beat, 0)) >> 1 == beat % 8
        assert word_bank(ingress_word(beat, 1)) == word_bank(ingress_word(beat, 0)) + 1
    for bank in range(BANKS):
        assert sum(1 for w in range(BLOCK_WORDS) if word_bank(w) == bank) == 8
    assert sum(info_values(w) for w in range(BLOCK_WORDS)) == 1776

    # every codeword gets passes 1..3 exactly once, in pass order
    for mode in (STAIRCASE, OFEC):
        seen = {}
        for interval in range(0, 40):
            for step in range(SCHEDULE_STEPS):
                for block, row, number in schedule(mode, interval, step):
                    seen.setdefault((block, row), []).append((number, 16 * interval + step))
        for block in range(10, 30):
            for row in range(ROWS):
                got = seen[(block, row)]
                assert [n for n, _ in got] == [1, 2, 3], (mode, block, row, got)
    return True


def schedule_margins(mode):
    """Smallest step distance between two passes that share a word, and smallest number of
    beats from a pass's step to its deadline, over the steady schedule."""
    when = {}
    for interval in range(0, 40):
        for step in range(SCHEDULE_STEPS):
            for block, row, number in schedule(mode, interval, step):
                when.setdefault((block, row), []).append((16 * interval + step, number))
    closest = None
    slack = None
    for block in range(12, 24):
        for row in range(ROWS):
            mine = when[(block, row)]
            for t, _ in mine:
                step_beat = 4 * t
                room = deadline_beat(mode, block, row) - step_beat
                slack = room if slack is None else min(slack, room)
            for other in neighbours(mode, block, row) + [(block, row)]:
                for t, n in mine:
                    for u, m in when[other]:
                        if other == (block, row) and n == m:
                            continue
                        distance = abs(t - u)
                        closest = distance if closest is None else min(closest, distance)
    return closest, slack


if __name__ == "__main__":
    check()
    for mode in (STAIRCASE, OFEC):
        closest, slack = schedule_margins(mode)
        print(f"mode {mode}: closest shared-word passes {closest} steps, least deadline room {slack} beats")
