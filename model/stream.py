"""Transmitter: encodes blocks of a staircase or OFEC stream into codeword bits."""

import random

from model import mapping
from model.code import encode

ROW_VALUES = 128
ROW_INFO_VALUES = 111
BLOCK_VALUES = 2048
BLOCK_INFO_BITS = 1776


class Transmitter:
    """Keeps the coded bits of earlier blocks, so that each new block's rows can take
    their older words. Blocks before the first are all zero, as the decoder sees them."""

    def __init__(self):
        self.blocks: list[list[int]] = []

    def older_word(self, number, word):
        if number < 0:
            return [0] * 16
        return self.blocks[number][16 * word:16 * (word + 1)]

    def encode(self, information, mode) -> list[int]:
        """Coded bits (2,048) of the next block, for 1,776 information bits. The block
        joins the history only when committed."""
        if len(information) != BLOCK_INFO_BITS:
            raise ValueError(f"expected {BLOCK_INFO_BITS} information bits")
        number = len(self.blocks)
        age = mapping.oldest_age(mode)
        coded = []
        for row in range(mapping.ROWS):
            message = []
            for k in range(8):
                message += self.older_word(number - age, mapping.codeword_block_word(mode, row, k))
            message += information[ROW_INFO_VALUES * row:ROW_INFO_VALUES * (row + 1)]
            codeword = encode(message)
            coded += codeword[ROW_VALUES:]
        return coded

    def commit(self, coded):
        self.blocks.append(coded)


def random_information(rng: random.Random) -> list[int]:
    return [rng.randint(0, 1) for _ in range(BLOCK_INFO_BITS)]


def beats_of_block(values) -> list[int]:
    """64 ingress beats of 128 bits for 2,048 soft values."""
    beats = []
    for b in range(64):
        beat = 0
        for k in range(32):
            beat |= (values[32 * b + k] & 15) << (4 * k)
        beats.append(beat)
    return beats
