"""Checks of the reference model."""

import itertools
import random
from pathlib import Path

import pytest

from model import mapping, sensor
from model.chase import (
    chase_decode,
    chase_pass,
    make_value,
    pack_beats,
    unpack_beats,
    value_magnitude,
    value_sign,
)
from model.code import (
    EXP,
    FIELD_ORDER,
    GENERATOR,
    INFO_BITS,
    LENGTH,
    encode,
    is_codeword,
    locate_errors,
    syndromes,
)
from model.make_cases import RUNS, Case, closes, main as make_cases_main
from model.pool import FULL_MASK, Line, Pool, config_word
from model.channel import transmit
from model.stream import Transmitter, beats_of_block, random_information


def random_codeword(rng):
    return encode([rng.randint(0, 1) for _ in range(INFO_BITS)])


def soft(codeword, magnitudes):
    return [make_value(bit, magnitude) for bit, magnitude in zip(codeword, magnitudes)]


def with_errors(codeword, rng, positions, error_magnitude=None, low=3, high=7):
    """Soft values of a codeword with hard-decision errors at the given positions."""
    values = soft(codeword, [rng.randint(low, high) for _ in range(LENGTH)])
    for p in positions:
        magnitude = rng.randint(0, 2) if error_magnitude is None else error_magnitude
        values[p] = make_value(codeword[p] ^ 1, magnitude)
    return values


def minimum_weight_codeword(rng):
    """Positions of a weight-6 codeword."""
    while True:
        chosen = rng.sample(range(FIELD_ORDER), 3)
        bits = [0] * LENGTH
        for p in chosen:
            bits[p] = 1
        located = locate_errors(*syndromes(bits))
        if located and len(located) == 2 and not set(located) & set(chosen):
            return sorted(chosen + list(located) + [255])


# field and encoder

def test_generator_polynomial():
    assert GENERATOR.bit_length() - 1 == 16
    assert GENERATOR & 1
    assert len(set(EXP[:FIELD_ORDER])) == FIELD_ORDER


def test_encoder_syndromes_and_parity():
    rng = random.Random(1)
    messages = [[0] * INFO_BITS, [1] * INFO_BITS]
    messages += [[rng.randint(0, 1) for _ in range(INFO_BITS)] for _ in range(200)]
    for message in messages:
        codeword = encode(message)
        assert codeword[:INFO_BITS] == message
        assert syndromes(codeword) == (0, 0)
        assert sum(codeword) % 2 == 0


def test_encoder_single_information_bits():
    for i in range(INFO_BITS):
        message = [0] * INFO_BITS
        message[i] = 1
        assert is_codeword(encode(message))


def test_code_check_fails_on_a_bad_word():
    codeword = random_codeword(random.Random(2))
    codeword[17] ^= 1
    assert not is_codeword(codeword)


def test_algebraic_decoder_exhaustive():
    zero = [0] * LENGTH
    assert locate_errors(*syndromes(zero)) == ()
    for i in range(FIELD_ORDER):
        assert locate_errors(EXP[i], EXP[(3 * i) % FIELD_ORDER]) == (i,)
    for i, j in itertools.combinations(range(FIELD_ORDER), 2):
        s1 = EXP[i] ^ EXP[j]
        s3 = EXP[(3 * i) % FIELD_ORDER] ^ EXP[(3 * j) % FIELD_ORDER]
        assert locate_errors(s1, s3) == (i, j)


def test_algebraic_decoder_failure_without_s1():
    assert locate_errors(0, 5) is None


# Chase decoder

def test_clean_codeword():
    rng = random.Random(3)
    codeword = random_codeword(rng)
    values = soft(codeword, [rng.randint(0, 7) for _ in range(LENGTH)])
    result = chase_decode(values, 8)
    assert result.decision == codeword
    assert result.best == 0
    assert result.metrics[0] == 0


def test_every_single_error():
    rng = random.Random(4)
    for p in range(LENGTH):
        codeword = random_codeword(rng) if p % 32 == 0 else codeword
        values = with_errors(codeword, rng, [p])
        result = chase_decode(values, 8)
        assert result.decision == codeword, p
        assert [value_sign(v) for v in result.output] == codeword, p


def test_single_errors_at_full_magnitude():
    rng = random.Random(5)
    codeword = random_codeword(rng)
    for p in range(LENGTH):
        values = soft(codeword, [7] * LENGTH)
        values[p] = make_value(codeword[p] ^ 1, 7)
        assert chase_decode(values, 8).decision == codeword, p


def test_double_errors_sample():
    rng = random.Random(6)
    pairs = list(itertools.combinations(range(LENGTH), 2))
    sample = rng.sample(pairs, 4000)
    sample += [(p, 255) for p in range(0, 255, 7)]
    for index, (p, q) in enumerate(sample):
        if index % 100 == 0:
            codeword = random_codeword(rng)
        values = with_errors(codeword, rng, [p, q])
        result = chase_decode(values, 8)
        assert result.decision == codeword, (p, q)


def test_double_errors_at_full_magnitude():
    rng = random.Random(7)
    codeword = random_codeword(rng)
    for p, q in rng.sample(list(itertools.combinations(range(LENGTH), 2)), 1000):
        values = soft(codeword, [7] * LENGTH)
        values[p] = make_value(codeword[p] ^ 1, 7)
        values[q] = make_value(codeword[q] ^ 1, 7)
        assert chase_decode(values, 8).decision == codeword, (p, q)


def test_three_errors_in_one_word():
    rng = random.Random(8)
    codeword = random_codeword(rng)
    positions = [16 * 3 + 2, 16 * 3 + 7, 16 * 3 + 13]

    # unreliable errors: all three are among the flipped positions
    values = with_errors(codeword, rng, positions, error_magnitude=1)
    result = chase_decode(values, 8)
    assert set(positions) <= set(result.least_reliable)
    assert result.decision == codeword

    # Reliable errors are invisible to the test patterns. This one miscorrects to
    # another codeword, six positions from the one sent.
    values = soft(codeword, [7] * LENGTH)
    for p in positions:
        values[p] = make_value(codeword[p] ^ 1, 7)
    result = chase_decode(values, 8)
    assert result.least_reliable == (0, 1, 2, 3)
    assert is_codeword(result.decision)
    assert sum(a != b for a, b in zip(result.decision, codeword)) == 6


def test_magnitude_tie_goes_to_lower_position():
    rng = random.Random(9)
    codeword = random_codeword(rng)
    magnitudes = [5] * LENGTH
    for p in (200, 90, 40, 10, 250):
        magnitudes[p] = 2
    result = chase_decode(soft(codeword, magnitudes), 8)
    assert result.least_reliable == (10, 40, 90, 200)


def test_metric_tie_goes_to_lower_pattern():
    rng = random.Random(10)
    codeword = random_codeword(rng)
    support = minimum_weight_codeword(rng)
    other = list(codeword)
    for p in support:
        other[p] ^= 1
    assert is_codeword(other)

    # halfway between the two codewords, at equal magnitudes
    values = soft(codeword, [7] * LENGTH)
    for p in support[:3]:
        values[p] = make_value(codeword[p] ^ 1, 1)
    for p in support[3:]:
        values[p] = make_value(codeword[p], 1)
    result = chase_decode(values, 8)
    tied = [t for t in range(16) if result.metrics[t] == 3]
    assert len({result.differences[t] for t in tied}) == 2
    assert result.best == min(tied)
    for p in support:
        assert result.weights[p] == 0
        assert result.output[p] == values[p]


def test_no_candidate_returns_input():
    rng = random.Random(11)
    for _ in range(20000):
        values = [make_value(rng.randint(0, 1), rng.randint(2, 7)) for _ in range(LENGTH)]
        for p, magnitude in ((255, 0), (rng.randrange(255), 1), (rng.randrange(255), 1), (rng.randrange(255), 1)):
            values[p] = make_value(rng.randint(0, 1), magnitude)
        result = chase_decode(values, 15)
        if result.best is None:
            break
    assert result.best is None
    assert result.decision is None
    assert all(metric is None for metric in result.metrics)
    assert result.output == values


def test_scaling_zero_keeps_magnitudes():
    rng = random.Random(12)
    codeword = random_codeword(rng)
    values = with_errors(codeword, rng, [30, 140], low=0)
    result = chase_decode(values, 0)
    assert [value_magnitude(v) for v in result.output] == [value_magnitude(v) for v in values]
    for v, out, bit in zip(values, result.output, result.decision):
        if value_magnitude(v):
            assert value_sign(out) == value_sign(v)
        else:
            assert value_sign(out) == bit


def test_extrinsic_arithmetic():
    rng = random.Random(13)
    codeword = random_codeword(rng)
    values = with_errors(codeword, rng, [3, 77], low=0)
    for scale in range(16):
        result = chase_decode(values, scale)
        for j in range(LENGTH):
            channel = -value_magnitude(values[j]) if value_sign(values[j]) else value_magnitude(values[j])
            step = (result.weights[j] * scale) >> 3
            expected = channel + (-step if result.decision[j] else step)
            expected = max(-7, min(7, expected))
            magnitude = value_magnitude(result.output[j])
            signed = -magnitude if value_sign(result.output[j]) else magnitude
            assert signed == expected
            if expected == 0:
                assert value_sign(result.output[j]) == result.decision[j]


def test_bad_scaling_is_refused():
    with pytest.raises(ValueError):
        chase_pass([0] * LENGTH, 16)


def test_beat_packing():
    rng = random.Random(14)
    values = [rng.randrange(16) for _ in range(LENGTH)]
    beats = pack_beats(values)
    assert len(beats) == 8
    assert all(0 <= beat < 1 << 128 for beat in beats)
    assert (beats[2] >> (4 * 5)) & 0xF == values[32 * 2 + 5]
    assert unpack_beats(beats) == values


# transmitter and pool


def clean_values(coded):
    return [make_value(bit, 7) for bit in coded]


def send_block(pool, values, first_gap=0):
    for _ in range(first_gap):
        pool.step(Line())
    for b, beat in enumerate(beats_of_block(values)):
        pool.step(Line(valid=True, first=b == 0, data=beat))


def started_pool(cycles=10):
    pool = Pool()
    for _ in range(cycles):
        pool.step(Line(core_reset=True))
    for _ in range(4):
        pool.step(Line())
    return pool


def egress_blocks(pool):
    blocks = []
    for record in pool.egress:
        if record.first:
            blocks.append([])
        blocks[-1].append(record)
    return blocks


def data_bits(block):
    bits = []
    for record in block:
        if not record.status:
            bits += [(record.data >> k) & 1 for k in range(32)]
    return bits[:1776]


@pytest.mark.parametrize("mode", [mapping.STAIRCASE, mapping.OFEC])
def test_transmitted_rows_are_codewords(mode):
    rng = random.Random(20 + mode)
    transmitter = Transmitter()
    for _ in range(6):
        transmitter.commit(transmitter.encode(random_information(rng), mode))
    for block in range(6):
        for row in range(16):
            bits = []
            for number, word in mapping.codeword_words(mode, block, row):
                bits += transmitter.blocks[number][16 * word:16 * (word + 1)] if number >= 0 else [0] * 16
            assert is_codeword(bits), (block, row)


@pytest.mark.parametrize("mode", [mapping.STAIRCASE, mapping.OFEC])
def test_clean_stream_leaves_unchanged(mode):
    rng = random.Random(30 + mode)
    pool = started_pool()
    pool.step(Line(valid=True, config=True, data=config_word(3, mode, 8)))
    transmitter = Transmitter()
    sent = []
    for _ in range(12):
        information = random_information(rng)
        coded = transmitter.encode(information, mode)
        transmitter.commit(coded)
        sent.append(information)
        send_block(pool, clean_values(coded))
    blocks = egress_blocks(pool)
    assert len(blocks) == 4
    for number, block in enumerate(blocks):
        assert len(block) == 64
        assert data_bits(block) == sent[number]
        status = [record for record in block if record.status]
        assert [record.data >> 29 for record in status] == list(range(8))
        assert (status[0].data >> 21) & 0xFF == number
        assert (status[0].data >> 20) & 1 == mode
        assert (status[0].data >> 17) & 7 == 3

        # the arriving block's first beat comes at edge 6 + 64 (number + 8), and edge 5 reads 0
        assert status[7].data & 0x1FFFFFFF == 64 * (number + 8) + 1


def test_noisy_stream_is_corrected():
    case = Case("test", 40)
    case.start()
    case.packet(passes=3, mode=mapping.STAIRCASE, scale=8)
    case.blocks(14)
    assert case.channel_errors > 50
    assert case.residual_errors() == 0
    assert len(case.pool.left) == 6


def test_pass_schedule_counts():
    case = Case("test", 41)
    case.start()
    case.packet(passes=3, mode=mapping.OFEC, scale=8)
    case.blocks(16)

    # every codeword of a block far enough back got passes 1, 2 and 3 in that order
    passes = {}
    for _, number, row, index in case.pool.pass_log:
        passes.setdefault((number, row), []).append(index)
    for row in range(16):
        assert passes[(6, row)] == [1, 2, 3]


def test_mode_change_withholds_mixed_codewords():
    case = Case("test", 42)
    case.start()
    case.packet(passes=3, mode=mapping.STAIRCASE, scale=8)
    case.blocks(6)
    case.packet(mode=mapping.OFEC)
    case.blocks(6)
    pool = case.pool
    assert pool.counters.total("withheld") > 0
    for epoch, number, row, _ in pool.pass_log:
        own = pool.history[(epoch, number)]
        older = pool.history.get((epoch, number - mapping.oldest_age(own.mode)))
        assert older is None or older.mode == own.mode


def test_configuration_outcomes():
    pool = started_pool()
    pool.step(Line(valid=True, config=True, data=config_word(2, 1, 5)))
    pool.step(Line(valid=True, config=True, data=config_word(2, 0, 5, kind=0x5D)))
    pool.step(Line(valid=True, config=True, data=config_word(2, 0, 5, reserved=1)))
    pool.step(Line(valid=True, config=True, first=True, data=config_word(2, 0, 5)))
    pool.step(Line(valid=True, config=True, data=config_word(4, 0, 5)))
    assert pool.counters.total("malformed") == 3
    assert pool.counters.total("rejected") == 1
    assert (pool.settings.passes, pool.settings.mode, pool.settings.scale) == (2, 1, 5)


def test_settings_latch_at_first_beat():
    rng = random.Random(43)
    pool = started_pool()
    beats = beats_of_block([rng.randrange(16) for _ in range(2048)])
    for b, beat in enumerate(beats):
        if b == 10:
            pool.step(Line(valid=True, config=True, data=config_word(1, 0, 3)))
        pool.step(Line(valid=True, first=b == 0, data=beat))
    assert (pool.blocks[0].passes, pool.blocks[0].scale) == (3, 8)
    send_block(pool, [0] * 2048)
    assert (pool.blocks[1].passes, pool.blocks[1].scale) == (1, 3)


def test_reset_ignores_four_edges():
    pool = Pool()
    for _ in range(10):
        pool.step(Line(core_reset=True))
    for _ in range(4):
        pool.step(Line(valid=True, config=True, data=config_word(1, 0, 3)))
    assert pool.settings.passes == 3
    pool.step(Line(valid=True, config=True, data=config_word(1, 0, 3)))
    assert pool.settings.passes == 1


def test_framing_errors():
    case = Case("test", 44)
    case.start()
    case.stray(2)
    case.blocks(9)
    case.block(beats=40)
    case.block(beats=66)
    case.blocks(1)
    assert case.pool.counters.total("framing") == 2 + 1 + 2
    blocks = egress_blocks(case.pool)
    assert [len(block) for block in blocks] == [64, 40, 64, 64]
    assert case.pool.counters.total("skipped") > 0


def test_no_pass_without_older_block():
    rng = random.Random(45)
    pool = started_pool()
    pool.step(Line(valid=True, config=True, data=config_word(1, 0, 8)))
    values = [rng.randrange(16) for _ in range(2048)]
    for block_values in (values, [0] * 2048, [0] * 2048):
        send_block(pool, block_values)

    # block 0 has no older block, so its codewords get no pass and its words change only
    # through the codewords of block 1
    passed = {(number, row) for _, number, row, _ in pool.pass_log}
    assert passed == {(1, row) for row in range(16)}
    assert all(word is None for word in pool.memory[7])


@pytest.mark.parametrize("mode", [mapping.STAIRCASE, mapping.OFEC])
def test_stream_after_a_core_reset_leaves_clean(mode):
    rng = random.Random(50 + mode)
    pool = started_pool()
    configure = Line(valid=True, config=True, data=config_word(3, mode, 8))
    pool.step(configure)
    transmitter = Transmitter()
    sent = []

    def next_block():
        information = random_information(rng)
        coded = transmitter.encode(information, mode)
        transmitter.commit(coded)
        sent.append(information)
        return transmit(coded, rng)

    for _ in range(10):
        send_block(pool, next_block())

    # The stream goes on through a core reset, so the first blocks after it take their
    # older words from blocks that the pool has lost.
    for _ in range(108):
        pool.step(Line(core_reset=True))
    for _ in range(4):
        pool.step(Line())
    pool.step(configure)
    first = len(sent)
    for _ in range(16):
        send_block(pool, next_block())

    after = [(number, bits) for epoch, number, bits in pool.left if epoch == pool.epoch]
    assert len(after) == 8
    for number, bits in after:
        assert bits == sent[first + number], number


def test_sensor_readings_follow_the_enable():
    case = Case("test", 46)
    case.start()
    case.packet(passes=1, enable=1, select=2)
    case.blocks(28)
    readings = sensor.expected_readings(case.pool, len(case.lines))
    assert len(readings) >= 3
    for k, reading in enumerate(readings):
        assert reading.word == (1 << 29) | (1 << 28) | (k << 20) | (2 << 10) | (2 << 8) | k
        assert not reading.optional
    assert readings[0].required


def test_sensor_reset_in_transfer_is_optional():
    case = Case("test", 47)
    case.start()
    case.packet(passes=1, enable=1, select=1)
    toggle = case.next_reading_toggle()
    case.after(toggle - len(case.lines), lambda: case.sensor_reset(108))
    case.blocks(30)
    readings = sensor.expected_readings(case.pool, len(case.lines))
    assert readings[0].optional
    assert readings[1].mask & sensor.SEQUENCE == 0
    assert (readings[1].word & 0xFF) == 0


# generated cases

def test_committed_cases_match_generator(tmp_path):
    committed = Path(__file__).resolve().parent / "cases"
    make_cases_main(["--out", str(tmp_path)])
    fresh = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert fresh == sorted(path.name for path in committed.glob("*.hex"))
    for name in fresh:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name


def test_cases_are_small_and_marked():
    committed = Path(__file__).resolve().parent / "cases"
    files = list(committed.glob("*.hex"))
    assert len(files) == 5 * len(RUNS)
    assert len(RUNS) <= 17
    assert sum(path.stat().st_size for path in files) < 20 * 1024 * 1024
    for path in files:
        assert path.read_text().startswith("// generated by model/make_cases.py")


def test_steps_begin_after_beat_4s():
    case = Case("test", 48)
    case.start()
    case.blocks(6)
    pool = case.pool
    beats = beats_of_block([0] * 2048)

    # step s of interval 6 runs pass 1 of (5, s), pass 2 of (3, s) and pass 3 of (1, s)
    def step_passes(step):
        return [(5, step, 1), (3, step, 2), (1, step, 3)]

    pool.step(Line(valid=True, first=True, data=beats[0]))
    assert [entry[1:] for entry in pool.pass_log[-3:]] == step_passes(0)
    for b in range(1, 4):
        pool.step(Line(valid=True, data=beats[b]))
    assert [entry[1:] for entry in pool.pass_log[-3:]] == step_passes(0)
    pool.step(Line(valid=True, data=beats[4]))
    assert [entry[1:] for entry in pool.pass_log[-3:]] == step_passes(1)


@pytest.mark.parametrize("beats, skipped", [(48, 12), (49, 9), (64, 0)])
def test_short_block_skips_unreached_steps(beats, skipped):
    case = Case("test", 49)
    case.start()
    case.blocks(8)
    case.block(beats=beats)
    case.blocks(1)
    assert case.pool.counters.total("skipped") == skipped


def test_short_run_leaves_passes_around_it_unpredicted():
    case = Case("test", 50)
    case.start()
    case.blocks(10)
    case.packet(passes=0)
    case.block(beats=13)
    case.block(beats=21)
    case.blocks(9)
    pool = case.pool
    unsure = pool.unsure_passes()

    # blocks 10 and 11 are closed short, so intervals 8 to 13 are open, and so is every
    # pass that reads what one of their passes wrote
    for index, (_, interval) in enumerate(pool.pass_interval):
        assert (index in unsure) == (interval >= 8)

    # the words that the short blocks wrote get no pass and leave predicted, while words of
    # the older blocks are masked
    masks = [[pool.data_mask(record, unsure) for record in block if not record.status]
             for block in egress_blocks(pool)]
    assert masks[10][0] == masks[11][0] == FULL_MASK
    assert any(mask != FULL_MASK for mask in masks[9])


def test_block_missing_at_most_16_beats_keeps_everything_predicted():
    case = Case("test", 51)
    case.start()
    case.blocks(9)
    case.block(beats=48)
    case.blocks(9)
    assert case.pool.counters.total("skipped") == 12
    assert case.pool.unsure_passes() == set()


def test_shared_word_outcome_in_modes_run():
    case = RUNS["modes"]()
    wrong = {}
    for epoch, number, bits in case.pool.left:
        sent = case.sent[(epoch, number)]
        wrong[number] = [(i // 111, i % 111) for i in range(1776) if bits[i] != sent[i]]

    # three errors of magnitude 1 are corrected, three of magnitude 7 are not
    injected = [(3, 33), (3, 38), (3, 43)]
    assert wrong[6] == []
    assert set(injected) <= set(wrong[8]) and len(wrong[8]) == 7
    assert set(injected) <= set(wrong[18]) and len([w for w in wrong[18] if w[0] == 3]) == 4


# skipped counts of short blocks and passes per port

def status_fields(pool, word):
    return [(record.data, record.mask) for record in pool.egress if record.status and record.data >> 29 == word]


def skipped_field(data):
    return (data >> 13) & 0xFFFF


def test_close_is_judged_with_the_closing_block_in_its_slot():
    case = Case("test", 60)
    case.pool.exact_skips = True
    case.start()
    case.blocks(9)
    case.packet(passes=3, mode=mapping.OFEC, scale=8)
    case.blocks(5)
    case.block(beats=1)
    case.idle(160)
    case.blocks(9)

    # 45 unreached OFEC entries of block 14 less pass 3 of (9, 13) to (9, 15), whose older
    # block 7 left with block 15, and the 12 of steps 1 to 3 that name the staircase block 8
    # or touch it
    assert case.pool.counters.total("skipped") == 30
    assert not case.pool.skips_open
    words = status_fields(case.pool, 3)
    assert words[-1][1] & 0x1FFFE000 == 0x1FFFE000
    assert skipped_field(words[-1][0]) == 30


def test_close_drops_entries_whose_older_block_it_replaces():
    case = RUNS["ofec_close"]()

    # pass 3 of (9, 13) to (9, 15) and of (24, 14) and (24, 15) touch blocks 7 and 22, which
    # are OFEC and leave with the closing blocks 15 and 30
    assert [len(entries) for _, entries in case.pool.judged] == [42, 40]
    assert not any(older in (7, 22) for _, entries in case.pool.judged for _, older in entries)
    assert not case.pool.skips_open
    data, mask = status_fields(case.pool, 3)[-1]
    assert skipped_field(data) == 82 and mask & 0x1FFFE000 == 0x1FFFE000


def test_ofec_gaps_keep_late_and_skipped_counts_compared():
    case = RUNS["ofec_gaps"]()
    lines = case.lines
    beats = sum(line.valid and not line.config for line in lines)
    packets = sum(line.valid and line.config for line in lines)

    # idle cycles other than the four after each reset are the gaps
    gaps = sum(not line.valid and not line.core_reset for line in lines) - 4 * case.pool.epoch
    assert case.blocks_sent == 64 and case.pool.epoch == 2
    assert 0.015 < gaps / beats < 0.025 and packets > 12
    words = status_fields(case.pool, 3)
    assert words and all(data & 0x1FFFFFFF == 0 and mask == FULL_MASK for data, mask in words)


@pytest.mark.parametrize("lengths, skipped", [((1,), 44), ((1, 3), 89)])
def test_every_close_is_judged_in_full(lengths, skipped):
    case = Case("test", 63)
    case.pool.exact_skips = True
    case.start()
    closes(case, lengths)
    assert case.pool.counters.total("skipped") == skipped
    assert not case.pool.skips_open
    data, mask = status_fields(case.pool, 3)[-1]
    assert skipped_field(data) == skipped and mask & 0x1FFFE000 == 0x1FFFE000


def test_entry_losing_its_block_to_a_close_leaves_the_count_open():
    case = Case("test", 61)
    case.pool.exact_skips = True
    case.start()
    case.blocks(12)
    case.block(beats=33)
    case.idle(160)
    case.block(beats=1)
    case.blocks(3)

    # block 14 replaces block 6, which pass 3 of (7, s) touches, in the cycle after the
    # close of block 12
    assert case.pool.skips_open
    assert all(mask & 0x1FFFE000 == 0 for _, mask in status_fields(case.pool, 3)[-2:])


def test_skipped_count_is_open_while_a_close_is_judged():
    case = Case("test", 62)
    case.pool.exact_skips = True
    case.start()
    case.packet(passes=1)
    case.blocks(9)
    case.block(beats=8)
    case.block(beats=4)
    case.blocks(2)

    # the block that arrives 4 cycles after the close of the 8-beat block is sampled while
    # that close is judged, the next one after it
    assert not case.pool.skips_open
    masks = [mask & 0x1FFFE000 for _, mask in status_fields(case.pool, 3)]
    assert masks[-2:] == [0, 0x1FFFE000]


def test_ports_in_round_robin_at_one_decoder():
    case = RUNS["one_decoder"]()
    assert case.pool.max_passes == 2

    # passes of blocks 0 to 7 on ports 0, 2, 4 and 6 when block 0 leaves in the sparse
    # epoch, and no prediction at full rate
    for word in (5, 6):
        records = [r for r in case.pool.egress if r.status and r.data >> 29 == word]
        first = records[0]
        assert first.epoch == 1 and first.mask == FULL_MASK
        assert [(first.data >> low) & 127 for low in (21, 14, 7, 0)] == [40, 0, 40, 0]
        later = [r.mask for r in records if r.epoch == 2]
        assert later and all(mask == 0xF0000000 for mask in later)
