#!/usr/bin/env python3
"""Writes the testbench's NoC streams and expected records into tests/cases."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mxu_model as mxu  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
TITLE = "// made by model/gen_cases.py, do not edit"

# stream control bits
HEAD = 1 << 0
END = 1 << 1
NO_FLIT = 1 << 2
BARRIER = 1 << 3
HOOK = 1 << 4
CORE_RESET = 1 << 5
REG_RESET = 1 << 6
BARRIER_ALL = 1 << 7

# hooks run by the testbench
HOOK_CHECK_ERRORS = 1
HOOK_CLEAR_ERRORS = 2
HOOK_REGISTERS = 3
HOOK_BIST_IDLE = 4
HOOK_BIST_TRAFFIC = 5
HOOK_RESET_READ = 6
HOOK_RESET_WRITE = 7
HOOK_STATUS_BUSY = 10
HOOK_DROPPED_SATURATE = 11
HOOK_STATUS_PARTIAL = 12
HOOK_BIST_CLEARED = 13
HOOK_SETTLE = 14

# figures printed from the spacing of job records
FIGURE_GROUP = 1
FIGURE_FRESH = 2
FIGURE_DENSE_ONE = 3
FIGURE_DENSE_THREE = 4

JUNK_ADDRESS = 960
JUNK_FLITS = 24


class Case:
    def __init__(self, name, seed, junk_bits=False):
        self.name = name
        self.rng = random.Random(seed)
        self.model = mxu.Cluster()
        self.entries = []
        self.expected = []
        self.segment = 0
        self.junk_bits = junk_bits
        self.figure = 0
        self.new_segment_state()

    def new_segment_state(self):
        self.weight_readers = {}
        self.activation_readers = {}
        self.cleared = [-1] * mxu.TILES
        self.fills = [0] * mxu.TILES

    def memories_lost(self):
        self.model.memories_lost()
        self.weight_readers = {}
        self.activation_readers = {}

    # flits and control entries

    def flit(self, data, head=False, control=0):
        self.entries.append(((HEAD if head else 0) | control, data))
        return len(self.entries) - 1

    def control(self, control, data=0):
        self.entries.append((NO_FLIT | control, data))

    def junk(self, head, ignored_fields):
        """Sets bits that the head's kind ignores, in the runs that test it."""
        if not self.junk_bits:
            return head
        for low, high in [(26, 31), (49, 255)] + ignored_fields:
            for bit in range(low, high + 1):
                if self.rng.random() < 0.3:
                    head |= 1 << bit
        return head

    def hook(self, number, data=0, wait_all=True):
        self.control(HOOK | number << 8 | (BARRIER_ALL if wait_all else 0), data)
        if wait_all:
            for tile in range(mxu.TILES):
                self.cleared[tile] = len(self.entries)

    def wait_for_readers(self, readers, keys):
        latest = {}
        for key in keys:
            for tile, command in readers.get(key, ()):
                if command > self.cleared[tile]:
                    latest[tile] = max(latest.get(tile, -1), command)
        for tile, command in sorted(latest.items()):
            self.control(BARRIER | command << 16)
            self.cleared[tile] = command

    # staging writes

    def write_weights(self, address, words, reset_after=None):
        words = list(words) + [0] * (len(words) % 2)
        for start in range(0, len(words), 512):
            chunk = words[start:start + 512]
            first = address + start
            self.wait_for_readers(self.weight_readers, [(first + k) % mxu.STAGING_WORDS for k in range(len(chunk))])
            flits = mxu.staging_flits(chunk)
            self.flit(self.junk(mxu.staging_head(mxu.KIND_WEIGHTS, first, len(flits)), []), head=True)
            for number, data in enumerate(flits):
                mark = CORE_RESET if reset_after == number else 0
                self.flit(data, control=mark)
            self.model.write_weights(first, chunk)
        if reset_after is not None:
            self.after_core_reset()

    def write_activations(self, group, words):
        words = list(words) + [0] * (len(words) % 2)
        self.wait_for_readers(self.activation_readers, [(group + k) % mxu.STAGING_GROUPS for k in range(len(words))])
        flits = mxu.staging_flits(words)
        self.flit(self.junk(mxu.staging_head(mxu.KIND_ACTIVATIONS, group, len(flits)), [(24, 25)]), head=True)
        for data in flits:
            self.flit(data)
        self.model.write_activations(group, words)

    # tile commands

    def command(self, head, ignored_fields):
        index = self.flit(self.junk(head, ignored_fields), head=True)
        tile, (kind, record, payload) = self.model.command(head)
        return index, tile, kind, record, payload

    def expect(self, index, tile, kind, record, payload, fills_before=0, groups=0, figure=0):
        base = kind << 1 | tile << 4 | (self.segment & 0xFF) << 8 | index << 16 | fills_before << 32 | figure << 48 | groups << 56
        self.expected.append((base | 1, record))
        for data in payload:
            self.expected.append((base, data))

    def index_fill(self, tile, source, words):
        tag = self.rng.randrange(256)
        head = mxu.command_head(tile, mxu.OP_INDEX_FILL, tag, source, words - 1)
        index, tile, kind, record, payload = self.command(head, [])
        for k in range(words):
            self.weight_readers.setdefault((source + k) % mxu.STAGING_WORDS, []).append((tile, index))
        self.fills[tile] += 1
        self.expect(index, tile, kind, record, payload)
        return index

    def activation_fill(self, tile, source, groups, destination):
        tag = self.rng.randrange(256)
        head = mxu.command_head(tile, mxu.OP_ACTIVATION_FILL, tag, source, groups - 1, destination)
        index, tile, kind, record, payload = self.command(head, [(24, 25)])
        for k in range(groups):
            self.activation_readers.setdefault((source + k) % mxu.STAGING_GROUPS, []).append((tile, index))
        self.fills[tile] += 1
        self.expect(index, tile, kind, record, payload)
        return index

    def job(self, tile, base, groups, last):
        tag = self.rng.randrange(256)
        head = mxu.command_head(tile, mxu.OP_JOB, tag, base, groups - 1, 0, last)
        index, tile, kind, record, payload = self.command(head, [(24, 25), (37, 39)])
        self.expect(index, tile, kind, record, payload, self.fills[tile], groups, self.figure)
        return index

    # errors and resets

    def bad_head(self, head, error):
        self.flit(head, head=True)
        self.model.error |= error

    def stray_payload(self, count):
        for _ in range(count):
            self.flit(self.rng.getrandbits(256))
        self.model.dropped = min(0xFFFF, self.model.dropped + count)

    def cut_write(self, address, words, sent_flits):
        """A weight write whose head promises more flits than are sent; the next head cuts it."""
        flits = mxu.staging_flits(words)
        self.wait_for_readers(self.weight_readers, [(address + k) % mxu.STAGING_WORDS for k in range(len(words))])
        self.flit(mxu.staging_head(mxu.KIND_WEIGHTS, address, len(flits)), head=True)
        for data in flits[:sent_flits]:
            self.flit(data)
        self.model.write_weights(address, words[:2 * sent_flits])
        self.model.error |= mxu.ERROR_CUT

    def after_core_reset(self):
        """State after a core reset, and a packet that may be cut by it or not."""
        self.model.reset()
        self.segment += 1
        self.new_segment_state()
        self.flit(mxu.staging_head(mxu.KIND_WEIGHTS, JUNK_ADDRESS, JUNK_FLITS), head=True)
        for _ in range(JUNK_FLITS):
            self.flit(self.rng.getrandbits(256))

    def mark_core_reset(self):
        """Core reset just after the last flit so far."""
        control, data = self.entries[-1]
        assert not control & NO_FLIT
        self.entries[-1] = (control | CORE_RESET, data)
        self.after_core_reset()

    def mark_reg_reset(self, variant):
        control, data = self.entries[-1]
        assert not control & NO_FLIT
        self.entries[-1] = (control | REG_RESET | variant << 8, data)

    def reset_hook(self, number, value):
        self.hook(number, value, wait_all=False)
        self.after_core_reset()

    def bist(self, number):
        self.hook(number, wait_all=number == HOOK_BIST_IDLE)
        self.memories_lost()

    def check_errors(self, clear=None):
        data = self.model.error | self.model.dropped << 32
        self.hook(HOOK_CHECK_ERRORS, data)
        if clear is not None:
            self.model.error &= ~clear
            self.hook(HOOK_CLEAR_ERRORS, clear << 64 | self.model.error << 96)

    # output

    def end(self):
        self.control(END, self.model.error | self.model.dropped << 32)

    def write(self):
        os.makedirs(CASES, exist_ok=True)
        with open(os.path.join(CASES, f"{self.name}_noc.hex"), "w") as out:
            out.write(TITLE + "\n")
            for control, data in self.entries:
                out.write(f"{control:08x}{data:064x}\n")
        with open(os.path.join(CASES, f"{self.name}_expect.hex"), "w") as out:
            out.write(TITLE + "\n")
            for control, data in self.expected:
                out.write(f"{control:016x}{data:032x}\n")
        assert len(self.entries) < 16384 and len(self.expected) < 8192, "case larger than the testbench's arrays"
        jobs = sum(1 for control, _ in self.expected if control & 1 and control >> 1 & 3 == mxu.RECORD_JOB)
        return f"{self.name}: {len(self.entries)} stream entries, {len(self.expected)} record flits, {jobs} jobs"


# weights and activations

def column_with(rng, ones):
    return sum(1 << index for index in rng.sample(range(mxu.INPUTS), ones))


def weights_from_ones(rng, groups, choose_ones):
    weights = [[[0] * mxu.INPUTS for _ in range(mxu.LANES)] for _ in range(groups)]
    for group in range(groups):
        for lane in range(mxu.LANES):
            for plane in range(mxu.PLANES):
                column = column_with(rng, choose_ones(plane, lane))
                for index in range(mxu.INPUTS):
                    if column >> index & 1:
                        weights[group][lane][index] |= 1 << plane
    return weights


def virus_weights(rng, groups):
    return weights_from_ones(rng, groups, lambda plane, lane: rng.choice((7, 8, 9)))


def dense_weights(rng, groups):
    return weights_from_ones(rng, groups, lambda plane, lane: 8)


def sparse_weights(rng, groups):
    style = rng.choice(("uniform", "light", "heavy", "bytes"))
    if style == "bytes":
        return mxu.random_weights(rng, groups)
    if style == "light":
        return weights_from_ones(rng, groups, lambda plane, lane: rng.choice((0, 0, 1, 2, 3)))
    if style == "heavy":
        return weights_from_ones(rng, groups, lambda plane, lane: rng.choice((8, 9, 12, 15, 16)))
    return weights_from_ones(rng, groups, lambda plane, lane: rng.randint(0, 16))


def activation_groups(rng, groups):
    out = []
    for _ in range(groups):
        style = rng.random()
        if style < 0.1:
            out.append(mxu.activation_word([rng.choice((0x80, 0x7F)) for _ in range(mxu.INPUTS)]))
        else:
            out.append(mxu.activation_word([rng.randrange(256) for _ in range(mxu.INPUTS)]))
    return out


class Rings:
    """Allocators for activation staging groups and tile activation rows."""

    def __init__(self):
        self.staging = 0
        self.rows = [0] * mxu.TILES

    def staging_groups(self, count):
        count += count % 2
        if self.staging + count > mxu.STAGING_GROUPS:
            self.staging = 0
        start = self.staging
        self.staging += count
        return start

    def tile_rows(self, tile, count):
        if self.rows[tile] + count > mxu.ACTIVATION_ROWS:
            self.rows[tile] = 0
        start = self.rows[tile]
        self.rows[tile] += count
        return start


def job_with_activations(case, rings, tile, groups, last, rows=None):
    words = activation_groups(case.rng, groups)
    source = rings.staging_groups(groups)
    case.write_activations(source, words)
    rows = rings.tile_rows(tile, groups) if rows is None else rows
    case.activation_fill(tile, source, groups, rows)
    return case.job(tile, rows, groups, last)


def load_block(case, tile, address, weights):
    words = mxu.block_words(weights)
    case.write_weights(address, words)
    case.index_fill(tile, address, len(words))
    return len(words)


# runs

def reuse_run(case, rings, make_weights, groups, blocks, reuse, status_hook=False):
    """Back-to-back jobs on every tile, each block used by reuse jobs.

    The staging data of block b + 2 is written in pieces between the jobs of block b, so that no job waits
    for the NoC. The fills of block b + 1 follow the second job of block b (F1 J1 J2 F2 J3 J4 J5 F3 J6 at
    reuse three), where they have two jobs' time. Right behind the first job they would hold up the second.
    """
    rng = case.rng
    region = lambda tile, block: 256 * tile + 128 * (block % 2)
    share = reuse * groups
    weights = {}
    activations = {}
    rows = {}

    def stage(block):
        weights[block] = [mxu.block_words(make_weights(rng, groups)) for _ in range(mxu.TILES)]
        activations[block] = (rings.staging_groups(mxu.TILES * share), activation_groups(rng, mxu.TILES * share))
        assert all(len(words) <= 128 for words in weights[block])

    def piece(words, number):
        size = 2 * -(-len(words) // (2 * reuse))
        return words[size * number:size * (number + 1)], size * number

    def fills(tile, block):
        words = weights[block][tile]
        case.index_fill(tile, region(tile, block), len(words))
        rows.setdefault(block, {})[tile] = rings.tile_rows(tile, share)
        case.activation_fill(tile, activations[block][0] + tile * share, share, rows[block][tile])

    for block in range(min(2, blocks)):
        stage(block)
        for tile in range(mxu.TILES):
            case.write_weights(region(tile, block), weights[block][tile])
        case.write_activations(*activations[block])
    for tile in range(mxu.TILES):
        fills(tile, 0)

    for block in range(blocks):
        ahead = block + 2
        if ahead < blocks:
            stage(ahead)
        for number in range(reuse):
            last = number == reuse - 1
            for tile in range(mxu.TILES):
                case.job(tile, rows[block][tile] + number * groups, groups, last)
                if number == min(1, reuse - 1) and block + 1 < blocks:
                    fills(tile, block + 1)

            # staging writes after the jobs, because a write may wait for a fill record
            for tile in range(mxu.TILES):
                if ahead < blocks:
                    words, offset = piece(weights[ahead][tile], number)
                    if words:
                        case.write_weights(region(tile, ahead) + offset, words)
            if ahead < blocks:
                source, words = activations[ahead]
                chunk, offset = piece(words, number)
                if chunk:
                    case.write_activations(source + offset, chunk)
            if status_hook and block == 1 and number == 1:
                case.hook(HOOK_STATUS_BUSY, wait_all=False)


def virus_workload():
    case = Case("virus_workload", 101)
    case.figure = FIGURE_GROUP
    reuse_run(case, Rings(), virus_weights, 3, 4, 3, status_hook=True)
    case.end()
    return case


def dense():
    case = Case("dense", 202)
    rings = Rings()
    case.figure = FIGURE_DENSE_ONE
    reuse_run(case, rings, dense_weights, 1, 3, 6)
    case.figure = FIGURE_DENSE_THREE
    reuse_run(case, rings, dense_weights, 3, 3, 3)
    case.figure = FIGURE_FRESH
    reuse_run(case, rings, dense_weights, 3, 5, 1)
    case.end()
    return case


def sparse(seed, junk_bits):
    case = Case(f"sparse_{seed}", 300 + seed, junk_bits)
    rng = case.rng
    rings = Rings()
    plans = []
    for tile in range(mxu.TILES):
        plan = []
        for _ in range(rng.randint(5, 7)):
            groups = rng.randint(1, 6)
            plan.append((groups, rng.randint(1, 4)))
        plans.append(plan)
    position = [0] * mxu.TILES
    while any(position[tile] < len(plans[tile]) for tile in range(mxu.TILES)):
        tile = rng.randrange(mxu.TILES)
        if position[tile] >= len(plans[tile]):
            continue
        groups, reuse = plans[tile][position[tile]]
        position[tile] += 1
        weights = sparse_weights(rng, groups)
        load_block(case, tile, 256 * rng.randrange(4), weights)
        for number in range(reuse):
            job_groups = groups
            roll = rng.random()
            if roll < 0.15:
                job_groups = rng.randint(1, groups)
            elif roll < 0.25:
                job_groups = min(groups + rng.randint(1, 3), 32)
            if rng.random() < 0.3:
                # activations from two fills
                first = rng.randint(1, job_groups)
                rows = rings.tile_rows(tile, job_groups)
                for start, count in ((0, first), (first, job_groups - first)):
                    if count:
                        source = rings.staging_groups(count)
                        case.write_activations(source, activation_groups(rng, count))
                        case.activation_fill(tile, source, count, rows + start)
                case.job(tile, rows, job_groups, number == reuse - 1)
            else:
                job_with_activations(case, rings, tile, job_groups, number == reuse - 1)
    case.end()
    return case


def contention():
    case = Case("contention", 404)
    rng = case.rng
    rings = Rings()

    # four tiles fill one block at once, so every request meets the others on one bank
    words = mxu.block_words(sparse_weights(rng, 3))
    case.write_weights(0, words)
    for tile in range(mxu.TILES):
        case.index_fill(tile, 0, len(words))

    # four tiles fill activations at once while the ingress writes activation staging
    sources = []
    for tile in range(mxu.TILES):
        source = rings.staging_groups(24)
        case.write_activations(source, activation_groups(rng, 24))
        sources.append(source)
    for tile in range(mxu.TILES):
        case.activation_fill(tile, sources[tile], 24, 0)
    case.write_activations(rings.staging_groups(40), activation_groups(rng, 40))
    for tile in range(mxu.TILES):
        for number in range(8):
            case.job(tile, 3 * number, 3, number == 7)

    # each tile starts one bank later than the one before, beside an ingress write
    blocks = [mxu.block_words(sparse_weights(rng, 3)) for _ in range(mxu.TILES)]
    for tile in range(mxu.TILES):
        case.write_weights(256 + 128 * tile + tile, blocks[tile])
    for tile in range(mxu.TILES):
        case.index_fill(tile, 256 + 128 * tile + tile, len(blocks[tile]))
    case.write_weights(896, [rng.getrandbits(128) for _ in range(64)])
    for tile in range(mxu.TILES):
        job_with_activations(case, rings, tile, 3, False)
        job_with_activations(case, rings, tile, 3, True)

    # single-word blocks, every tile on bank 0
    singles = [mxu.block_words(sparse_weights(rng, 1))[0] for _ in range(4)]
    case.write_weights(896, [word for single in singles for word in (single, 0, 0, 0)])
    for number in range(4):
        for tile in range(mxu.TILES):
            case.index_fill(tile, 896 + 4 * number, 1)
        for tile in range(mxu.TILES):
            job_with_activations(case, rings, tile, 1, True)
    case.end()
    return case


def backpressure():
    case = sparse(3, False)
    case.name = "backpressure"
    return case


def registers():
    case = Case("registers", 505)
    rng = case.rng
    rings = Rings()
    case.hook(HOOK_REGISTERS)

    def traffic():
        for tile in range(mxu.TILES):
            load_block(case, tile, 256 * tile, sparse_weights(rng, 2))
            job_with_activations(case, rings, tile, 2, True)

    traffic()
    for kind in (0, 4, 15):
        case.bad_head(kind | rng.getrandbits(12) << 4, mxu.ERROR_KIND)
        case.stray_payload(2)
    case.check_errors(clear=mxu.ERROR_KIND)
    traffic()
    case.bad_head(mxu.command_head(2, 3, 0x5A), mxu.ERROR_OP)
    case.check_errors()
    case.cut_write(512, [rng.getrandbits(128) for _ in range(8)], 2)
    traffic()
    case.check_errors(clear=mxu.ERROR_CUT)
    case.stray_payload(3)
    case.cut_write(0, [rng.getrandbits(128) for _ in range(6)], 1)
    case.hook(HOOK_STATUS_PARTIAL)
    case.bad_head(mxu.command_head(1, 3, 0xA5), mxu.ERROR_OP)
    case.bad_head(9, mxu.ERROR_KIND)
    case.check_errors()
    case.check_errors(clear=mxu.ERROR_OP)
    case.check_errors(clear=mxu.ERROR_KIND | mxu.ERROR_CUT)
    traffic()
    case.hook(HOOK_DROPPED_SATURATE)
    case.model.dropped = 0xFFFF
    case.check_errors()
    case.end()
    return case


def bist():
    """BIST from idle and in traffic, then a core reset that clears the results.

    The run carries +sram_fault: the macros of tiles 1 and 3 then fail BIST with first failing row 0xF8
    (tb/models), and the other macros pass. The traffic uses rows below 0xF0 in every macro.
    """
    case = Case("bist", 606)
    rng = case.rng
    rings = Rings()

    def traffic(jobs):
        for tile in range(mxu.TILES):
            load_block(case, tile, 256 * tile, sparse_weights(rng, 3))
            for number in range(jobs):
                job_with_activations(case, rings, tile, 3, number == jobs - 1)

    traffic(2)
    case.bist(HOOK_BIST_IDLE)
    traffic(2)
    case.bist(HOOK_BIST_TRAFFIC)
    traffic(2)

    # a core reset clears the BIST results
    case.hook(HOOK_SETTLE)
    load_block(case, 0, 0, sparse_weights(rng, 1))
    case.mark_core_reset()
    rings = Rings()
    traffic(1)
    case.hook(HOOK_BIST_CLEARED)
    case.end()
    return case


def reset_core():
    case = Case("reset_core", 707)
    rng = case.rng
    rings = Rings()

    def traffic(jobs, blocks=1):
        for _ in range(blocks):
            for tile in range(mxu.TILES):
                load_block(case, tile, 256 * tile, sparse_weights(rng, 2))
                for number in range(jobs):
                    job_with_activations(case, rings, tile, 2, number == jobs - 1)

    # just after an edge, with commands and records in flight
    traffic(2)
    for tile in range(mxu.TILES):
        load_block(case, tile, 256 * tile, sparse_weights(rng, 2))
        case.job(tile, 0, 2, False)
    case.mark_core_reset()
    rings = Rings()
    traffic(2)
    case.check_errors()

    # in the middle of a weight write
    case.write_weights(512, [rng.getrandbits(128) for _ in range(20)], reset_after=2)
    rings = Rings()
    traffic(2)
    case.check_errors()

    # during register accesses
    case.reset_hook(HOOK_RESET_READ, 0x6C7A9E13)
    rings = Rings()
    traffic(1)
    case.reset_hook(HOOK_RESET_WRITE, 0x0BADF00D)
    rings = Rings()
    traffic(2)
    case.end()
    return case


def reset_reg():
    case = Case("reset_reg", 808)
    rng = case.rng
    rings = Rings()
    for block in range(3):
        for tile in range(mxu.TILES):
            load_block(case, tile, 256 * tile, sparse_weights(rng, 3))
            for number in range(3):
                job_with_activations(case, rings, tile, 3, number == 2)
                if block == 0 and tile == 1 and number == 1:
                    case.mark_reg_reset(0)
                if block == 1 and tile == 2 and number == 0:
                    case.mark_reg_reset(1)
                if block == 2 and tile == 0 and number == 1:
                    case.mark_reg_reset(1)
    case.end()
    return case


def ordering():
    case = Case("ordering", 909)
    rng = case.rng
    rings = Rings()

    # tile 0: F1 J1 J2 J3(last) F2 J4, the staging block rewritten once F1 has completed
    block_a = mxu.block_words(sparse_weights(rng, 3))
    block_b = mxu.block_words(sparse_weights(rng, 3))
    case.write_weights(0, block_a)
    case.index_fill(0, 0, len(block_a))
    for number in range(3):
        job_with_activations(case, rings, 0, 3, number == 2)
    case.write_weights(0, block_b)
    case.index_fill(0, 0, len(block_b))
    for number in range(2):
        job_with_activations(case, rings, 0, 3, number == 1)

    # tile 1: two blocks filled ahead of their jobs
    for address in (256, 384):
        load_block(case, 1, address, sparse_weights(rng, 2))
    job_with_activations(case, rings, 1, 2, True)
    job_with_activations(case, rings, 1, 2, False)

    # tile 1: activation staging rewritten once the fill that reads it has completed
    source = rings.staging_groups(2)
    case.write_activations(source, activation_groups(rng, 2))
    case.activation_fill(1, source, 2, 40)
    case.job(1, 40, 2, False)
    case.write_activations(source, activation_groups(rng, 2))
    case.activation_fill(1, source, 2, 42)
    case.job(1, 42, 2, True)

    # tile 2: an activation fill onto the rows of a job that waits for a long fill
    long_block = mxu.block_words(dense_weights(rng, 6))
    case.write_weights(512, long_block)
    case.index_fill(2, 512, len(long_block))
    first = rings.staging_groups(6)
    case.write_activations(first, activation_groups(rng, 6))
    case.activation_fill(2, first, 6, 10)
    case.job(2, 10, 6, False)
    second = rings.staging_groups(6)
    case.write_activations(second, activation_groups(rng, 6))
    case.activation_fill(2, second, 6, 10)
    case.job(2, 10, 6, True)

    # tile 3: a short block over a long one, and jobs longer and shorter than their block
    long_words = load_block(case, 3, 768, sparse_weights(rng, 5))
    job_with_activations(case, rings, 3, 5, True)
    load_block(case, 3, 768, sparse_weights(rng, 4))
    job_with_activations(case, rings, 3, 2, True)
    short = mxu.block_words(weights_from_ones(rng, 1, lambda plane, lane: 16))
    assert len(short) < long_words
    case.write_weights(768, short)
    case.index_fill(3, 768, len(short))
    job_with_activations(case, rings, 3, 4, False)
    job_with_activations(case, rings, 3, 1, True)
    case.end()
    return case


def boundaries():
    case = Case("boundaries", 1010)
    rng = case.rng

    # largest packets and commands: a 256-flit weight write past word 1023, a 256-word index fill,
    # a 256-flit activation write that wraps twice, a 256-group activation fill and 32-group jobs
    light = weights_from_ones(rng, 24, lambda plane, lane: rng.choice((0, 0, 1, 2, 3)))
    block = mxu.block_words(light)
    block += [0] * (mxu.BUFFER_WORDS - len(block))
    case.write_weights(768, block + [rng.getrandbits(128) for _ in range(256)])
    case.index_fill(2, 768, mxu.BUFFER_WORDS)
    case.write_activations(128, activation_groups(rng, 2 * mxu.STAGING_GROUPS))
    case.activation_fill(2, 0, mxu.ACTIVATION_ROWS, 200)
    case.job(2, 240, 32, False)
    case.job(2, 100, 32, True)

    # staging and activation rows past their ends
    load_block(case, 0, 1000, sparse_weights(rng, 6))
    case.write_activations(250, activation_groups(rng, 10))
    case.activation_fill(0, 250, 10, 252)
    case.job(0, 253, 3, False)
    case.job(0, 252, 6, True)

    # activation fills onto the wrapped rows of a job that waits behind a long index fill
    load_block(case, 1, 256, dense_weights(rng, 6))
    case.write_activations(20, activation_groups(rng, 8))
    case.activation_fill(1, 20, 6, 252)
    case.job(1, 252, 6, False)
    case.write_activations(40, activation_groups(rng, 4))
    case.activation_fill(1, 40, 4, 0)
    case.job(1, 0, 4, False)
    case.write_activations(60, activation_groups(rng, 6))
    case.activation_fill(1, 60, 6, 254)
    case.job(1, 254, 6, True)

    # a cut weight write leaves the words it did not reach as they were
    original = mxu.block_words(dense_weights(rng, 2))
    replaced = mxu.block_words(dense_weights(rng, 2))
    case.write_weights(600, original)
    case.index_fill(3, 600, len(original))
    job_with_activations(case, Rings(), 3, 2, True, rows=100)
    case.cut_write(600, replaced[:4], 1)
    case.index_fill(3, 600, len(original))
    job_with_activations(case, Rings(), 3, 2, True, rows=100)

    # payload behind a tile command is dropped
    case.stray_payload(2)
    case.check_errors(clear=mxu.ERROR_CUT)
    case.end()
    return case


def throughput(name, seed, make_weights, groups, reuse, tiles=range(mxu.TILES), job_fills=False, blocks=30):
    """Group rate with every block written, filled and used as the sender would, F1 J1 J2 F2 J3(last) at reuse three.

    Each tile's next block follows the second job of the block before it as one weight write, one activation
    write with one activation fill and then the index fill. With job_fills each job gets its own activation
    write and fill right ahead of it instead, and the block's weight write and index fill follow the second job
    of the block before it. The figure leaves out the first and last six blocks.
    """
    case = Case(name, seed)
    rng = case.rng
    rings = Rings()
    share = reuse * groups
    rows = {}

    # Each tile rotates its blocks over as many staging regions as its 256 words hold. With two, a sender
    # that runs a block ahead of a lone tile waits for the fill record before it may write the next block.
    size = 32 * -(-30 * groups // 32)
    region = lambda tile, block: 256 * tile + size * (block % (256 // size))

    def fills(tile, block):
        words = mxu.block_words(make_weights(rng, groups))
        assert len(words) <= size
        case.write_weights(region(tile, block), words)
        if not job_fills:
            source = rings.staging_groups(share)
            case.write_activations(source, activation_groups(rng, share))
            rows[tile, block] = rings.tile_rows(tile, share)
            case.activation_fill(tile, source, share, rows[tile, block])
        case.index_fill(tile, region(tile, block), len(words))

    for tile in tiles:
        fills(tile, 0)

    for block in range(blocks):
        for number in range(reuse):
            # the figure starts at the last job ahead of its blocks, so that it spans whole blocks
            inside = 6 <= block < blocks - 6 or (block == 5 and number == reuse - 1)
            case.figure = FIGURE_GROUP if inside else 0
            for tile in tiles:
                if job_fills:
                    base = rings.tile_rows(tile, groups)
                    source = rings.staging_groups(groups)
                    case.write_activations(source, activation_groups(rng, groups))
                    case.activation_fill(tile, source, groups, base)
                else:
                    base = rows[tile, block] + number * groups
                case.job(tile, base, groups, number == reuse - 1)
                if number == min(1, reuse - 1) and block + 1 < blocks:
                    fills(tile, block + 1)
    case.end()
    return case


THROUGHPUT = [
    lambda: throughput("throughput_one_group", 1101, dense_weights, 1, 3),
    lambda: throughput("throughput_one_group_reuse_4", 1102, dense_weights, 1, 4),
    lambda: throughput("throughput_two_groups", 1103, dense_weights, 2, 3),
    lambda: throughput("throughput_virus_one_group", 1104, virus_weights, 1, 3),
    lambda: throughput("throughput_virus_four_groups", 1105, virus_weights, 4, 2, job_fills=True),
    lambda: throughput("throughput_one_tile", 1106, dense_weights, 1, 3, tiles=[0]),
    # each job with its own activation write and fill
    lambda: throughput("throughput_job_activations_one_group_reuse_4", 1107, dense_weights, 1, 4, job_fills=True),
    lambda: throughput("throughput_job_activations_one_group_reuse_5", 1108, dense_weights, 1, 5, job_fills=True),
    lambda: throughput("throughput_job_activations_one_group_reuse_6", 1109, dense_weights, 1, 6, job_fills=True),
    lambda: throughput("throughput_job_activations_virus_one_group_reuse_4", 1110, virus_weights, 1, 4,
                       job_fills=True),
    lambda: throughput("throughput_job_activations_virus_one_group_reuse_5", 1111, virus_weights, 1, 5,
                       job_fills=True),
    lambda: throughput("throughput_job_activations_two_groups", 1112, dense_weights, 2, 3, job_fills=True),
    lambda: throughput("throughput_job_activations_three_groups", 1113, dense_weights, 3, 3, job_fills=True),
    lambda: throughput("throughput_job_activations_four_groups", 1114, dense_weights, 4, 3, job_fills=True),
    # the largest block at full density (240 of 256 words); 16 blocks keep it within the testbench's arrays
    lambda: throughput("throughput_job_activations_eight_groups", 1115, dense_weights, 8, 3, job_fills=True,
                       blocks=16),
]

RUNS = [virus_workload, dense, lambda: sparse(1, False), lambda: sparse(2, True), contention, backpressure,
        registers, bist, reset_core, reset_reg, ordering, boundaries] + THROUGHPUT


def main():
    total = 0
    for make in RUNS:
        case = make()
        print(case.write())
    for name in sorted(os.listdir(CASES)):
        total += os.path.getsize(os.path.join(CASES, name))
    print(f"{total / 1e6:.2f} MB in {CASES}")


if __name__ == "__main__":
    main()
