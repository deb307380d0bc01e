#!/usr/bin/env python3
"""Reference model of the Lagos-MXU cluster as seen at its ports.

Run it directly to check the bit-plane arithmetic against a plain matrix product.
"""

import random
import sys

LANES = 12
TILES = 4
INPUTS = 16
PLANES = 8
RESULT_BITS = 24
RESULT_MASK = (1 << RESULT_BITS) - 1
WORD_BITS = 128
NIBBLES_PER_WORD = WORD_BITS // 4
STAGING_WORDS = 1024
STAGING_GROUPS = 256
BUFFER_WORDS = 256
ACTIVATION_ROWS = 256

KIND_WEIGHTS = 1
KIND_ACTIVATIONS = 2
KIND_COMMAND = 3

OP_INDEX_FILL = 0
OP_ACTIVATION_FILL = 1
OP_JOB = 2

RECORD_JOB = 1
RECORD_FILL = 2

ERROR_KIND = 1
ERROR_CUT = 2
ERROR_OP = 4


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# column and block encoding

def plane_bits(weights, plane):
    """The 16-bit column of one plane over the inputs of one lane."""
    column = 0
    for index, weight in enumerate(weights):
        if (weight & 0xFF) >> plane & 1:
            column |= 1 << index
    return column


def encode_column(column):
    ones = [index for index in range(INPUTS) if column >> index & 1]
    if len(ones) > 8:
        zeros = [index for index in range(INPUTS) if not column >> index & 1]
        assert len(zeros) <= 7
        return [len(zeros), 1] + zeros
    return [len(ones), 0] + ones


def encode_block(weights, lanes=LANES):
    """Nibble stream of weights[group][lane][input], group-major, plane 7 first."""
    nibbles = []
    for group_weights in weights:
        for plane in range(PLANES - 1, -1, -1):
            for lane in range(lanes):
                nibbles += encode_column(plane_bits(group_weights[lane], plane))
    return nibbles


def pack_nibbles(nibbles):
    words = [0] * ((len(nibbles) + NIBBLES_PER_WORD - 1) // NIBBLES_PER_WORD)
    for number, nibble in enumerate(nibbles):
        assert 0 <= nibble < 16
        words[number // NIBBLES_PER_WORD] |= nibble << (4 * (number % NIBBLES_PER_WORD))
    return words


def block_words(weights, lanes=LANES):
    words = pack_nibbles(encode_block(weights, lanes))
    assert len(words) <= BUFFER_WORDS, "block longer than an index buffer"
    return words


def stream_nibble(words, length, number):
    """Nibble of a buffer that holds length words; nibbles past the length read as zero."""
    word = number // NIBBLES_PER_WORD
    if word >= length:
        return 0
    return words[word] >> (4 * (number % NIBBLES_PER_WORD)) & 0xF


# tile function

def group_sum(activations):
    return sum(signed8(value) for value in activations)


def decode_columns(words, length, groups, lanes=LANES):
    """[group][plane][lane] -> (indices, inverted) read from a buffer, as a tile reads it."""
    columns = []
    position = 0
    for _ in range(groups):
        group_columns = {}
        for plane in range(PLANES - 1, -1, -1):
            for lane in range(lanes):
                count = stream_nibble(words, length, position)
                flag = stream_nibble(words, length, position + 1)
                if count > 8 or flag > 1:
                    raise ValueError(f"column at nibble {position} has count {count} and flag {flag}, which the encoder never writes")
                indices = [stream_nibble(words, length, position + 2 + k) for k in range(count)]
                position += 2 + count
                group_columns[plane, lane] = (indices, flag == 1)
        columns.append(group_columns)
    return columns


def column_value(indices, inverted, activations):
    selected = sum(signed8(activations[index]) for index in indices)
    return group_sum(activations) - selected if inverted else selected


def tile_job(words, length, activation_groups, lanes=LANES):
    """Lane sums of a job, computed as the tile does: column values, plane shifts, plane 7 negated."""
    columns = decode_columns(words, length, len(activation_groups), lanes)
    sums = [0] * lanes
    for group_columns, activations in zip(columns, activation_groups):
        for (plane, lane), (indices, inverted) in group_columns.items():
            value = column_value(indices, inverted, activations) << plane
            sums[lane] = sums[lane] - value if plane == 7 else sums[lane] + value
    return [value & RESULT_MASK for value in sums]


def matrix_product(weights, activation_groups, lanes=LANES):
    sums = [0] * lanes
    for group_weights, activations in zip(weights, activation_groups):
        for lane in range(lanes):
            sums[lane] += sum(signed8(w) * signed8(a) for w, a in zip(group_weights[lane], activations))
    return [value & RESULT_MASK for value in sums]


# packing

def activation_word(activations):
    word = 0
    for index, value in enumerate(activations):
        word |= (value & 0xFF) << (8 * index)
    return word


def word_activations(word):
    return [word >> (8 * index) & 0xFF for index in range(INPUTS)]


def result_flits(sums):
    vector = 0
    for lane, value in enumerate(sums):
        vector |= (value & RESULT_MASK) << (RESULT_BITS * lane)
    return [vector >> (128 * k) & ((1 << 128) - 1) for k in range(3)]


def record_head(kind, tile, op, tag):
    return (kind & 3) | (tile & 3) << 4 | (op & 3) << 6 | (tag & 0xFF) << 8


def staging_head(kind, address, flits):
    assert 1 <= flits <= 256
    return (kind & 0xF) | (address & 0x3FF) << 16 | (flits - 1) << 32


def command_head(tile, op, tag, address=0, count=0, destination=0, last=0):
    return (KIND_COMMAND | (tile & 3) << 4 | (op & 3) << 6 | (tag & 0xFF) << 8 | (address & 0x3FF) << 16
            | (count & 0xFF) << 32 | (destination & 0xFF) << 40 | (last & 1) << 48)


def staging_flits(words):
    """Payload flits for a list of 128-bit words, two a flit, low word first."""
    assert len(words) % 2 == 0
    return [words[k] | words[k + 1] << 128 for k in range(0, len(words), 2)]


# cluster as seen at the ports

class Unknown(Exception):
    pass


class Tile:
    def __init__(self):
        self.blocks = []
        self.rows = [None] * ACTIVATION_ROWS


class Cluster:
    """Processes NoC packets in order and gives the records each tile sends.

    A word that no write has given since a reset or BIST reads as unknown, and
    a command that reads it raises Unknown, so that a case never depends on it.
    """

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.staging = [None] * STAGING_WORDS
        self.activation_staging = [None] * STAGING_GROUPS
        self.tiles = [Tile() for _ in range(TILES)]
        self.error = 0
        self.dropped = 0
        self.expected_payload = 0

    def memories_lost(self):
        self.staging = [None] * STAGING_WORDS
        self.activation_staging = [None] * STAGING_GROUPS
        for tile in self.tiles:
            assert not tile.blocks, "BIST with a block still in use"
            tile.rows = [None] * ACTIVATION_ROWS

    def write_weights(self, address, words):
        for offset, word in enumerate(words):
            self.staging[(address + offset) % STAGING_WORDS] = word

    def write_activations(self, group, words):
        for offset, word in enumerate(words):
            self.activation_staging[(group + offset) % STAGING_GROUPS] = word

    def command(self, head):
        """Records (list of (kind, head, payload)) of one tile command, with its tile."""
        tile_number = head >> 4 & 3
        op = head >> 6 & 3
        tag = head >> 8 & 0xFF
        address = head >> 16 & 0x3FF
        count = head >> 32 & 0xFF
        destination = head >> 40 & 0xFF
        last = head >> 48 & 1
        tile = self.tiles[tile_number]
        if op == OP_INDEX_FILL:
            words = [self.staging[(address + k) % STAGING_WORDS] for k in range(count + 1)]
            if None in words:
                raise Unknown(f"index fill of tile {tile_number} reads unwritten staging")
            assert len(tile.blocks) < 2, "a third block would wait for a job queued behind it"
            tile.blocks.append(words)
            return tile_number, (RECORD_FILL, record_head(RECORD_FILL, tile_number, op, tag), [])
        if op == OP_ACTIVATION_FILL:
            source = address & 0xFF
            for k in range(count + 1):
                word = self.activation_staging[(source + k) % STAGING_GROUPS]
                if word is None:
                    raise Unknown(f"activation fill of tile {tile_number} reads unwritten staging")
                tile.rows[(destination + k) % ACTIVATION_ROWS] = word
            return tile_number, (RECORD_FILL, record_head(RECORD_FILL, tile_number, op, tag), [])
        if op == OP_JOB:
            groups = (count & 0x1F) + 1
            base = address & 0xFF
            assert tile.blocks, "job without a full index buffer"
            words = tile.blocks[0]
            rows = [tile.rows[(base + g) % ACTIVATION_ROWS] for g in range(groups)]
            if None in rows:
                raise Unknown(f"job of tile {tile_number} reads an unwritten activation row")
            sums = tile_job(words, len(words), [word_activations(row) for row in rows], self.lanes)
            if last:
                tile.blocks.pop(0)
            return tile_number, (RECORD_JOB, record_head(RECORD_JOB, tile_number, op, tag), result_flits(sums))
        raise AssertionError("op 3 is not a command")


# self-check

def random_weights(rng, groups, lanes=LANES):
    return [[[rng.randrange(256) for _ in range(INPUTS)] for _ in range(lanes)] for _ in range(groups)]


def self_check(trials=200, seed=1):
    rng = random.Random(seed)
    for trial in range(trials):
        groups = rng.randint(1, 6)
        weights = random_weights(rng, groups)
        if trial % 4 == 1:
            weights = [[[rng.choice((0, 0x80, 0xFF, 0x7F, 0x01)) for _ in range(INPUTS)] for _ in range(LANES)] for _ in range(groups)]
        activations = [[rng.randrange(256) for _ in range(INPUTS)] for _ in range(groups)]
        if trial % 4 == 2:
            activations = [[rng.choice((0x80, 0x7F)) for _ in range(INPUTS)] for _ in range(groups)]
        words = block_words(weights)
        expected = matrix_product(weights, activations)
        seen = tile_job(words, len(words), activations)
        if seen != expected:
            lane = next(lane for lane in range(LANES) if seen[lane] != expected[lane])
            print(f"self-check FAIL trial {trial}: lane {lane} gives {seen[lane]:06x}, product {expected[lane]:06x}")
            return False
    print(f"self-check PASS {trials} blocks")
    return True


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
