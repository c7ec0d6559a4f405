"""Chase soft-input decoder of the component code, and the beat format of a pass."""

from dataclasses import dataclass

from model.code import EXP, FIELD_ORDER, LENGTH, OVERALL_PARITY, locate_errors

PATTERNS = 16
FLIPPED = 4
MAX_WEIGHT = 15
BEAT_VALUES = 32
PASS_BEATS = 8
WORD_VALUES = 16


def value_sign(value: int) -> int:
    return (value >> 3) & 1


def value_magnitude(value: int) -> int:
    return value & 7


def make_value(sign: int, magnitude: int) -> int:
    return ((sign & 1) << 3) | (magnitude & 7)


@dataclass
class ChaseResult:
    output: list[int]
    decision: list[int] | None
    best: int | None
    metrics: list[int | None]
    differences: list[tuple[int, ...] | None]
    weights: list[int]
    least_reliable: tuple[int, ...]
    syndromes: tuple[int, int]


def chase_decode(values, scale: int) -> ChaseResult:
    """One pass over 256 soft values with scaling S, with the internals for debugging."""
    if len(values) != LENGTH:
        raise ValueError(f"expected {LENGTH} soft values, got {len(values)}")
    if not 0 <= scale <= 15:
        raise ValueError(f"scaling {scale} outside 0..15")

    signs = [value_sign(v) for v in values]
    magnitudes = [value_magnitude(v) for v in values]

    # syndromes of the hard decisions
    s1 = 0
    s3 = 0
    for i in range(FIELD_ORDER):
        if signs[i]:
            s1 ^= EXP[i]
            s3 ^= EXP[(3 * i) % FIELD_ORDER]

    # least reliable positions, ties to the lower position
    least = tuple(sorted(range(LENGTH), key=lambda j: (magnitudes[j], j))[:FLIPPED])

    # test patterns
    parity = sum(signs) & 1
    metrics: list[int | None] = [None] * PATTERNS
    differences: list[tuple[int, ...] | None] = [None] * PATTERNS
    for pattern in range(PATTERNS):
        flipped = [least[i] for i in range(FLIPPED) if (pattern >> i) & 1]
        pattern_s1 = s1
        pattern_s3 = s3
        for p in flipped:
            if p < FIELD_ORDER:
                pattern_s1 ^= EXP[p]
                pattern_s3 ^= EXP[(3 * p) % FIELD_ORDER]

        errors = locate_errors(pattern_s1, pattern_s3)
        if errors is None:
            continue

        changed = set(flipped) ^ set(errors)
        if (parity + len(changed)) & 1:
            changed ^= {OVERALL_PARITY}
        differences[pattern] = tuple(sorted(changed))
        metrics[pattern] = sum(magnitudes[p] for p in changed)

    candidates = [t for t in range(PATTERNS) if metrics[t] is not None]
    if not candidates:
        return ChaseResult(
            output=list(values),
            decision=None,
            best=None,
            metrics=metrics,
            differences=differences,
            weights=[MAX_WEIGHT] * LENGTH,
            least_reliable=least,
            syndromes=(s1, s3),
        )

    best = min(candidates, key=lambda t: (metrics[t], t))
    best_metric = metrics[best]
    best_changed = set(differences[best])
    decision = list(signs)
    for p in best_changed:
        decision[p] ^= 1

    # competitor metric per position
    competitor: list[int | None] = [None] * LENGTH
    for t in candidates:
        for j in set(differences[t]) ^ best_changed:
            if competitor[j] is None or metrics[t] < competitor[j]:
                competitor[j] = metrics[t]
    weights = [
        MAX_WEIGHT if c is None else min(c - best_metric, MAX_WEIGHT)
        for c in competitor
    ]

    # extrinsic update with saturation
    output = []
    for j in range(LENGTH):
        channel = -magnitudes[j] if signs[j] else magnitudes[j]
        extrinsic = (weights[j] * scale) >> 3
        updated = channel - extrinsic if decision[j] else channel + extrinsic
        updated = max(-7, min(7, updated))
        sign = 1 if updated < 0 or (updated == 0 and decision[j]) else 0
        output.append(make_value(sign, abs(updated)))

    return ChaseResult(
        output=output,
        decision=decision,
        best=best,
        metrics=metrics,
        differences=differences,
        weights=weights,
        least_reliable=least,
        syndromes=(s1, s3),
    )


def chase_pass(values, scale: int) -> list[int]:
    """The 256 soft values that a pass writes back."""
    return chase_decode(values, scale).output


# beat and word packing

def pack_values(values) -> int:
    """Soft values into one integer, value k at bits [4k+3:4k]."""
    packed = 0
    for k, value in enumerate(values):
        packed |= (value & 0xF) << (4 * k)
    return packed


def unpack_values(packed: int, count: int) -> list[int]:
    return [(packed >> (4 * k)) & 0xF for k in range(count)]


def pack_beats(values) -> list[int]:
    """256 soft values into the 8 beats of a pass (128 bits each)."""
    if len(values) != LENGTH:
        raise ValueError(f"expected {LENGTH} soft values, got {len(values)}")
    return [pack_values(values[BEAT_VALUES * b:BEAT_VALUES * (b + 1)]) for b in range(PASS_BEATS)]


def unpack_beats(beats) -> list[int]:
    if len(beats) != PASS_BEATS:
        raise ValueError(f"expected {PASS_BEATS} beats, got {len(beats)}")
    values = []
    for beat in beats:
        values += unpack_values(beat, BEAT_VALUES)
    return values


def pack_word(values) -> int:
    if len(values) != WORD_VALUES:
        raise ValueError(f"expected {WORD_VALUES} soft values, got {len(values)}")
    return pack_values(values)


def unpack_word(word: int) -> list[int]:
    return unpack_values(word, WORD_VALUES)


def hard_values(bits, magnitude: int = 7) -> list[int]:
    """Soft values that carry the given hard decisions at one magnitude."""
    return [make_value(bit, magnitude) for bit in bits]
