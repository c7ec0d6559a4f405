"""Seeded channel noise, quantized to 4-bit soft values."""

import random

from model.chase import make_value

# A noise deviation of 0.38 on unit symbols gives a raw bit error rate near 0.4%,
# about one error per codeword. The gain puts a clean symbol (x = 1) at magnitude 3.
NOISE_SIGMA = 0.38
LLR_GAIN = 3.5


def quantize(symbol: float) -> int:
    magnitude = min(7, int(abs(symbol) * LLR_GAIN))
    return make_value(1 if symbol < 0 else 0, magnitude)


def transmit(bits, rng: random.Random, sigma: float = NOISE_SIGMA) -> list[int]:
    """Soft values received for the given bits on a Gaussian channel."""
    return [quantize((1.0 - 2.0 * bit) + rng.gauss(0.0, sigma)) for bit in bits]
