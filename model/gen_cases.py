#!/usr/bin/env python3
"""Writes the testbench cases, tests/cases/NAME/, from the reference model.

The peer's sifted bits are the chip's with independent errors at the
scenario's rate, unless a block below names another pattern, and the peer
never corrects. Bases match with probability 1/2 and every slot clicks unless
a scenario says otherwise. Every block has m = 2,048 unless listed. Block
numbers start at 0, and at 8 in a second segment.

Each segment's stream ends with the cycle that completes its last block (or
its open block, see below), padded with valid cycles without clicks to a
whole mask word. Idle cycles (det_valid low) carry random click, basis and
bit values, which the chip must ignore. A testbench may hold det_valid low
between lines of a det file without changing any expected value, for example
while it rewrites a permutation.

Every scenario draws from its own fixed random seed, so the output is the
same on every run. The seeds were picked so that at least 60% of the blocks
with 3% random errors verify, against about two thirds expected at that
rate. The workload verifies four blocks of six. In host_reset the seed also
makes blocks 0 and 1 verify, and in verify_fail every block with random
errors verifies.

workload: sustained full load for power and throughput. One segment of six
blocks, every cycle valid, 3% errors, alternate permutations, one seed.

high_error: 8% errors in four blocks, with m of 1,024, 1,536, 768 and 1,024.
Nine slots in ten click and one cycle in ten is idle. Most blocks keep a
residual error and fail verification.

seed_change: six blocks with two seeds. Blocks 3 to 5 are hashed with seed 1
(param[10] = 3). The blocks have m of 2,048, 1,536, 1,024, 1,792, 1,280 and
520, so that a key hashed with another block's m shows.

det_reset: segment 0 holds four blocks and an open fifth block of param[15]
kept bits, which a detector reset abandons. Segment 1 starts at block 8 and
holds four blocks.

host_reset: as det_reset, with a host reset between the segments and a
second one after the last key of segment 1.

all_resets: as det_reset with three blocks in each segment, for detector,
host and core resets between the segments. A core reset clears the seed,
tables and verification key, which are loaded again with the same values.

peer_order: five blocks with m of 1,000, 256, 2,048, 1,512 and 776, for
peer packets in varied order. The selection is B only from block 0
(param[8] = 2). Eight slots in ten click and one cycle in five is idle. No
slot is kept from the one that completes block 2 to the end of its mask word
(param[16] = 3), so that a testbench can stop the stream there while the
bank slots hold three blocks.

perm_rewrite: eight blocks. Bases match with probability 0.56 so that eight
blocks fit the det file. The selection is alternate at the start and A only
from block param[14] = 2. Permutation B is then rewritten with B' (tables.hex
entries 8,192 to 12,287) and committed, and the selection goes back to
alternate from block param[13] = 4. Blocks 0 to 3 use A, B, A, A, and from
block 4 even blocks use A and odd blocks B'.

backpressure: four blocks for held host output and key ports. Seven cycles
in ten are valid so that the detector FIFO has room while the output is held.

verify_fail: eight blocks, with bases matching with probability 0.56 as in
perm_rewrite. Blocks 0, 4, 6 and 7 are normal with 3% errors. Blocks 1 and 5
have exactly two peer errors, in one pass-1 group and at positions 1 to 7 of
one pass-2 group, so that neither pass sees them and the tags differ. Block 2
has single errors in some groups only, so its tags match, and m = 0 discards
it. Block 3 has one peer error in every pass-1 group, which pass 1 corrects,
so L2 = 1,792 and its m of 2,048 is discarded. Block 3 is the fourth block
into the hash buffer, and block 7 reuses its slot.

discard_ring: seven blocks, so that a block that is discarded although it
could be hashed lands in every hash-buffer slot. Blocks 0 to 3 have one peer
error in every pass-1 group, so L2 = 1,792 and their m of 2,048 is void.
Block 4 has single errors in some groups and m = 0. Block 5 has the residual
pair of verify_fail and fails verification, and block 6 has single errors and
gives a key.

perm_timing: six blocks. Alternate selection, B only from block 2, and
alternate again from block 4, where A is replaced by A' (tables.hex entries
8,192 to 12,287, param[17] = 1). Blocks 0 to 5 use A, B, B, B, A', B.

exchange, exchange_tag_after_send: one block with single errors in some
groups, so its tags match and it gives a key.

pipeline_three_stale_events: two such blocks, for a host reset at the end of
block 1.

host_reset_replay: one such block and an open second block of param[15]
kept bits in segment 0, for a host reset while events wait in the chip, and
one such block in segment 1.

host_reset_block_end: three such blocks, for a host reset at the end of
block 2 while blocks 0 and 1 wait in reconciliation.

param[13] is the first block that uses the rewritten permutation, and
param[14] the first block of the A-only selection (perm_rewrite only).
param[15] is the number of kept bits of the open block that ends segment 0
(reset scenarios only). param[16] is the number of blocks before the stream
boundary without kept slots (peer_order only). param[17] is 1 when the third
tables.hex section rewrites A rather than B. An open block has no record. In
scenarios that rewrite nothing, the third section repeats B.

Every file opens with a comment line that names this generator, which
$readmemh skips.

Options: --out DIR writes elsewhere. --check regenerates into a temporary
folder, compares it byte for byte with tests/cases/, and rebuilds every
record's tags and key from the case files alone.
"""
import argparse
import filecmp
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import qkd_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

DET_LINES = 16384
BASIS_LINES = 8192
RECORD_LINES = 1024
RECORDS = 16
TABLE_ENTRIES = 4096
SEGMENT_BLOCKS = 8
HEADER = "// Generated by model/gen_cases.py from model/qkd_model.py. Do not edit.\n"

# RECORD LAYOUT
CHIP_PARITY_1 = 16
PEER_PARITY_1 = 48
CHIP_PARITY_2 = 80
PEER_PARITY_2 = 112
CHIP_SYNDROME_1 = 144
PEER_SYNDROME_1 = 273
CHIP_SYNDROME_2 = 402
PEER_SYNDROME_2 = 531
SYNDROME_LINES = 129
KEY_BYTES = 660


@dataclass
class Segment:
    blocks: int
    valid: float = 1.0  # share of cycles with det_valid
    click: float = 1.0
    match: float = 0.5
    tail: int = 0       # kept bits of an open block after the last complete one
    pause_after: int = 0  # blocks before a stream boundary with no kept slot to the end of the mask word


@dataclass
class Scenario:
    name: str
    seed: int
    segments: list
    error_rate: float = 0.03
    lengths: dict = field(default_factory=dict)
    patterns: dict = field(default_factory=dict)
    expected: dict = field(default_factory=dict)
    selection: int = 0
    a_only_from: int = 0
    rewrite_from: int = 0
    rewrite_perm: int = 1   # permutation that the third tables.hex section replaces
    selects: list = field(default_factory=list)  # (first block, selection) in order
    seed_change: int = 0


SCENARIOS = [
    Scenario("workload", 501, [Segment(6)]),
    Scenario("high_error", 102, [Segment(4, valid=0.9, click=0.9)], error_rate=0.08,
             lengths={0: 1024, 1: 1536, 2: 768, 3: 1024}),
    Scenario("seed_change", 103, [Segment(6)], seed_change=3,
             lengths={0: 2048, 1: 1536, 2: 1024, 3: 1792, 4: 1280, 5: 520}),
    Scenario("det_reset", 204, [Segment(4, tail=1500), Segment(4)]),
    Scenario("host_reset", 110, [Segment(4, tail=2200), Segment(4)]),
    Scenario("all_resets", 506, [Segment(3, tail=900), Segment(3)]),
    Scenario("peer_order", 107, [Segment(5, valid=0.8, click=0.8, pause_after=3)], selection=2,
             lengths={0: 1000, 1: 256, 2: 2048, 3: 1512, 4: 776}),
    Scenario("perm_rewrite", 108, [Segment(8, match=0.56)], a_only_from=2, rewrite_from=4),
    Scenario("backpressure", 109, [Segment(4, valid=0.7)]),
    Scenario("verify_fail", 132, [Segment(8, match=0.56)],
             lengths={2: 0},
             patterns={1: "residual", 2: "singles", 3: "every_group", 5: "residual"},
             expected={1: model.VERIFY_FAILED, 2: model.DISCARDED, 3: model.DISCARDED,
                       5: model.VERIFY_FAILED}),
    Scenario("discard_ring", 133, [Segment(7)],
             lengths={4: 0},
             patterns={0: "every_group", 1: "every_group", 2: "every_group", 3: "every_group",
                       4: "singles", 5: "residual", 6: "singles"},
             expected={0: model.DISCARDED, 1: model.DISCARDED, 2: model.DISCARDED,
                       3: model.DISCARDED, 4: model.DISCARDED, 5: model.VERIFY_FAILED,
                       6: model.KEY}),
    Scenario("perm_timing", 140, [Segment(6)], selects=[(2, 2), (4, 0)], rewrite_from=4, rewrite_perm=0),
    Scenario("exchange", 135, [Segment(1)], patterns={0: "singles"}, expected={0: model.KEY}),
    Scenario("exchange_tag_after_send", 136, [Segment(1)], patterns={0: "singles"},
             expected={0: model.KEY}),
    Scenario("pipeline_three_stale_events", 137, [Segment(2)],
             patterns={0: "singles", 1: "singles"}, expected={0: model.KEY, 1: model.KEY}),
    Scenario("host_reset_replay", 139, [Segment(1, tail=2500), Segment(1)],
             patterns={0: "singles", 8: "singles"}, expected={0: model.KEY, 8: model.KEY}),
    Scenario("host_reset_block_end", 141, [Segment(3)],
             patterns={0: "singles", 1: "singles", 2: "singles"},
             expected={0: model.KEY, 1: model.KEY, 2: model.KEY}),
]


# RANDOM CONTENT

def random_words(rng, count, width):
    return [int(v) for v in rng.integers(0, 1 << width, count, dtype=np.uint64)]


def bank_permutation(rng):
    """Random permutation of 0..4095 whose index words each hit all four banks."""
    banks = np.stack([rng.permutation(np.arange(bank, TABLE_ENTRIES, 4)) for bank in range(4)], axis=1)
    order = np.argsort(rng.random(banks.shape), axis=1)
    return np.take_along_axis(banks, order, axis=1).ravel()


def detector_stream(rng, segment):
    """det file lines and peer basis words of one segment."""
    valid = rng.random(DET_LINES) < segment.valid
    click = (rng.random((DET_LINES, 4)) < segment.click).astype(np.int64)
    basis = rng.integers(0, 2, (DET_LINES, 4))
    bit = rng.integers(0, 2, (DET_LINES, 4))
    same = rng.random((DET_LINES, 4)) < segment.match
    peer_basis = np.where(same, basis, 1 - basis)

    # no kept slot between a paused block boundary and the end of its mask word
    if segment.pause_after:
        kept = (valid[:, None] & (click == 1) & same).ravel()
        boundary = int(np.searchsorted(np.cumsum(kept), segment.pause_after * model.BLOCK_BITS))
        line, lane = divmod(boundary, 4)
        line_slot = 4 * (np.cumsum(valid) - 1)
        word_end = (int(line_slot[line]) + lane) // 16 * 16 + 16
        click[line, lane + 1 :] = 0
        click[(np.arange(DET_LINES) > line) & valid & (line_slot < word_end)] = 0

    # end at the slot that completes the segment
    kept = (valid[:, None] & (click == 1) & same).ravel()
    target = segment.blocks * model.BLOCK_BITS + segment.tail
    running = np.cumsum(kept)
    if running[-1] < target:
        raise ValueError("segment does not fit the det file")
    last = int(np.searchsorted(running, target))
    flat_click = click.reshape(-1)
    flat_click[last + 1 :] = 0

    # pad to a whole mask word
    valid_count = np.cumsum(valid)
    end = last // 4
    while not (valid[end] and valid_count[end] % 4 == 0):
        end += 1

    lanes = 1 << np.arange(4)
    lines = (valid[: end + 1].astype(np.int64) << 12) | (bit[: end + 1] @ lanes) << 8 \
        | (basis[: end + 1] @ lanes) << 4 | (click[: end + 1] @ lanes)
    peer_bits = peer_basis[: end + 1][valid[: end + 1]].ravel()
    return [int(v) for v in lines], model.bits_to_words(peer_bits, 16)


def residual_pair(rng, block, permutation):
    """Two peer errors that share a pass-1 group and positions 1..7 of one pass-2 group."""
    first = model.pass1(block, block)
    second = model.pass2(first.chip.result, first.peer.result, permutation)
    source = first.chip.kept[second.order].reshape(-1, model.GROUP_BITS)
    pairs = []
    for members in source[:, 1:]:
        groups = members // model.GROUP_BITS
        for i in range(7):
            for k in range(i + 1, 7):
                if groups[i] == groups[k]:
                    pairs.append((members[i], members[k]))
    errors = np.zeros(model.BLOCK_BITS, dtype=np.uint8)
    errors[list(pairs[int(rng.integers(len(pairs)))])] = 1
    return errors


def peer_errors(rng, pattern, rate, block, permutation):
    if pattern == "random":
        return (rng.random(model.BLOCK_BITS) < rate).astype(np.uint8)
    errors = np.zeros(model.BLOCK_BITS, dtype=np.uint8)
    groups = np.arange(model.GROUPS)
    if pattern == "every_group":
        errors[groups * 8 + rng.integers(0, 8, model.GROUPS)] = 1
        return errors
    if pattern == "singles":
        chosen = groups[rng.random(model.GROUPS) < 0.1]
        errors[chosen * 8 + rng.integers(0, 8, len(chosen))] = 1
        return errors
    return residual_pair(rng, block, permutation)


# SELECTION AND SEEDS

def permutation_used(scenario, number):
    """0 for A, 1 for B."""
    selection = scenario.selection
    if scenario.a_only_from and number >= scenario.a_only_from:
        selection = 1
    if scenario.rewrite_from and number >= scenario.rewrite_from:
        selection = 0
    for first, chosen in scenario.selects:
        if number >= first:
            selection = chosen
    return number % 2 if selection == 0 else selection - 1


def table_for(tables, used, number, rewrite_from, rewrite_perm=1):
    """tables.hex sections: A, B and the rewritten permutation, which repeats B when nothing is rewritten."""
    if used == rewrite_perm and rewrite_from and number >= rewrite_from:
        return tables[2 * TABLE_ENTRIES :]
    return tables[used * TABLE_ENTRIES : (used + 1) * TABLE_ENTRIES]


# SCENARIO

def build(scenario):
    rng = np.random.default_rng(scenario.seed)
    verify_key = int(rng.integers(0, 1 << 32, dtype=np.uint64))
    permutation_a = bank_permutation(rng)
    permutation_b = bank_permutation(rng)
    rewritten = bank_permutation(rng) if scenario.rewrite_from else permutation_b
    tables = np.concatenate([permutation_a, permutation_b, rewritten])
    seed_count = 2 if scenario.seed_change else 1
    seeds = [random_words(rng, model.SEED_WORDS, 32) for _ in range(seed_count)]

    files = {}
    param = [0] * 64
    param[0] = len(scenario.segments)
    param[7] = verify_key
    param[8] = scenario.selection
    param[9] = seed_count
    param[10] = scenario.seed_change
    param[11] = model.HASH_COLUMNS
    param[12] = round(scenario.error_rate * 10000)
    param[13] = scenario.rewrite_from
    param[14] = scenario.a_only_from
    param[17] = 1 - scenario.rewrite_perm
    records = np.zeros((RECORDS, RECORD_LINES), dtype=np.int64)
    outcomes = []

    for index in range(2):
        det_lines, basis_words, mask = [], [], []
        if index < len(scenario.segments):
            segment = scenario.segments[index]
            det_lines, basis_words = detector_stream(rng, segment)
            kept, sifted, blocks = model.sift(det_lines, basis_words)
            assert len(sifted) == segment.blocks * model.BLOCK_BITS + segment.tail
            assert len(blocks) == segment.blocks + (segment.tail >= model.BLOCK_BITS)
            assert len(det_lines) <= DET_LINES and len(basis_words) <= BASIS_LINES
            mask = model.mask_words(kept)
            param[1 + index] = segment.blocks
            param[3 + index] = len(det_lines)
            param[5 + index] = len(basis_words)
            if segment.tail:
                param[15] = segment.tail
            if segment.pause_after:
                param[16] = segment.pause_after

            for offset in range(segment.blocks):
                number = index * SEGMENT_BLOCKS + offset
                used = permutation_used(scenario, number)
                permutation = table_for(tables, used, number, scenario.rewrite_from, scenario.rewrite_perm)
                seed_used = int(scenario.seed_change and number >= scenario.seed_change)
                m = scenario.lengths.get(number, model.MAX_OUT_BITS)
                pattern = scenario.patterns.get(number, "random")
                errors = peer_errors(rng, pattern, scenario.error_rate, blocks[offset], permutation)
                result = model.run_block(blocks[offset], blocks[offset] ^ errors, permutation,
                                         seeds[seed_used], verify_key, m)
                if number in scenario.expected:
                    assert result["outcome"] == scenario.expected[number], (scenario.name, number)
                elif m > result["L2"]:
                    raise ValueError(f"{scenario.name} block {number}: m {m} over L2 {result['L2']}")
                records[number] = block_record(number, m, used, seed_used, result)
                outcomes.append((number, result["outcome"], result["L2"]))

        files[f"det{index}.hex"] = padded(det_lines, DET_LINES, 4)
        files[f"basis{index}.hex"] = padded(basis_words, BASIS_LINES, 4)
        files[f"mask{index}.hex"] = padded(mask, BASIS_LINES, 4)

    files["param.hex"] = padded(param, 64, 8)
    files["blocks.hex"] = padded(records.ravel(), RECORDS * RECORD_LINES, 4)
    files["tables.hex"] = padded(tables, 3 * TABLE_ENTRIES, 4)
    files["seed.hex"] = padded(sum(seeds, []), 2 * model.SEED_WORDS, 8)
    return files, outcomes


def block_record(number, m, used, seed_used, result):
    first = result["pass1"]
    second = result["pass2"]
    record = np.zeros(RECORD_LINES, dtype=np.int64)
    record[:14] = [
        number, m, result["outcome"], result["L2"],
        result["chip_tag"] & 0xFFFF, result["chip_tag"] >> 16,
        result["peer_tag"] & 0xFFFF, result["peer_tag"] >> 16,
        first.differing, second.differing, result["L1"],
        len(result["key"]), used, seed_used,
    ]
    record[CHIP_PARITY_1 : CHIP_PARITY_1 + 32] = first.chip.parity_words
    record[PEER_PARITY_1 : PEER_PARITY_1 + 32] = first.peer.parity_words
    record[CHIP_PARITY_2 : CHIP_PARITY_2 + 32] = second.chip.parity_words
    record[PEER_PARITY_2 : PEER_PARITY_2 + 32] = second.peer.parity_words
    for start, side in ((CHIP_SYNDROME_1, first.chip), (PEER_SYNDROME_1, first.peer),
                        (CHIP_SYNDROME_2, second.chip), (PEER_SYNDROME_2, second.peer)):
        packet = side.syndrome_words
        record[start : start + len(packet)] = packet
    key = result["key"]
    pairs = model.bits_to_words(model.word_bits(key, 8), 16)
    record[KEY_BYTES : KEY_BYTES + len(pairs)] = pairs
    return record


def padded(values, lines, digits):
    values = [int(v) for v in values]
    assert len(values) <= lines
    values += [0] * (lines - len(values))
    return "".join(f"{v:0{digits}x}\n" for v in values)


def write_cases(folder):
    summary = []
    for scenario in SCENARIOS:
        files, outcomes = build(scenario)
        target = Path(folder) / scenario.name
        target.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (target / name).write_text(HEADER + text)
        summary.append((scenario.name, outcomes))
    return summary


# CHECK

def read_hex(path, lines):
    text = [line for line in Path(path).read_text().splitlines() if not line.startswith("//")]
    values = [int(line, 16) for line in text]
    if len(values) != lines:
        raise ValueError(f"{path}: {len(values)} lines, {lines} expected")
    return values


def rebuild(folder):
    """Recomputes masks, packets, tags and keys of every record from the case files."""
    errors = []
    for scenario in SCENARIOS:
        base = Path(folder) / scenario.name
        param = read_hex(base / "param.hex", 64)
        records = np.array(read_hex(base / "blocks.hex", RECORDS * RECORD_LINES)).reshape(RECORDS, -1)
        tables = np.array(read_hex(base / "tables.hex", 3 * TABLE_ENTRIES))
        seeds = np.array(read_hex(base / "seed.hex", 2 * model.SEED_WORDS)).reshape(2, -1)
        checked = 0
        for index in range(param[0]):
            det = read_hex(base / f"det{index}.hex", DET_LINES)[: param[3 + index]]
            basis = read_hex(base / f"basis{index}.hex", BASIS_LINES)[: param[5 + index]]
            mask = read_hex(base / f"mask{index}.hex", BASIS_LINES)
            kept, _, blocks = model.sift(det, basis)
            if padded(model.mask_words(kept), BASIS_LINES, 4) != padded(mask, BASIS_LINES, 4):
                errors.append(f"{scenario.name}: mask{index} differs from the sifted stream")

            for offset in range(param[1 + index]):
                number = index * SEGMENT_BLOCKS + offset
                record = records[number]
                try:
                    problem = f"block number {record[0]}" if record[0] != number else \
                        check_record(record, blocks[offset], tables, seeds, param)
                except ValueError as error:
                    problem = str(error)
                if problem:
                    errors.append(f"{scenario.name} block {number}: {problem}")
                checked += 1
        print(f"{scenario.name}: {checked} records rebuilt")
    return errors


def check_record(record, block, tables, seeds, param):
    number, m, outcome, reconciled = record[:4]
    chip_tag = int(record[4] | record[5] << 16)
    peer_tag = int(record[6] | record[7] << 16)

    first = model.chip_side(block, record[PEER_PARITY_1 : PEER_PARITY_1 + 32],
                            record[PEER_SYNDROME_1 : PEER_SYNDROME_1 + SYNDROME_LINES])
    if first.parity_words != list(record[CHIP_PARITY_1 : CHIP_PARITY_1 + 32]):
        return "chip parities of pass 1"
    packet = first.syndrome_words
    if packet != list(record[CHIP_SYNDROME_1 : CHIP_SYNDROME_1 + len(packet)]):
        return "chip syndromes of pass 1"
    if (len(first.entries), len(first.result)) != (record[8], record[10]):
        return "nd1 or L1"

    permutation = table_for(tables, record[12], number, param[13], 1 - param[17])
    order = model.gather(permutation, len(first.result))
    order = order[: len(order) // 8 * 8]
    second = model.chip_side(first.result[order], record[PEER_PARITY_2 : PEER_PARITY_2 + 32],
                             record[PEER_SYNDROME_2 : PEER_SYNDROME_2 + SYNDROME_LINES])
    if second.parity_words != list(record[CHIP_PARITY_2 : CHIP_PARITY_2 + 32]):
        return "chip parities of pass 2"
    packet = second.syndrome_words
    if packet != list(record[CHIP_SYNDROME_2 : CHIP_SYNDROME_2 + len(packet)]):
        return "chip syndromes of pass 2"
    if (len(second.entries), len(second.result)) != (record[9], reconciled):
        return "nd2 or L2"

    words = model.buffer_words(second.result)
    if model.tag(words, reconciled, param[7]) != chip_tag:
        return "chip tag"
    expected = model.VERIFY_FAILED if chip_tag != peer_tag else \
        model.DISCARDED if m == 0 or m > reconciled else model.KEY
    if outcome != expected:
        return f"outcome {outcome}, {expected} expected"

    key = model.key_bytes(model.toeplitz(words, seeds[record[13]], m)) if outcome == model.KEY else []
    pairs = model.bits_to_words(model.word_bits(key, 8), 16)
    stored = list(record[KEY_BYTES : KEY_BYTES + 128])
    if record[11] != len(key) or stored != pairs + [0] * (128 - len(pairs)):
        return "key bytes"
    return None


def compare(fresh, committed):
    differences = []
    for scenario in SCENARIOS:
        left = Path(fresh) / scenario.name
        right = Path(committed) / scenario.name
        names = {p.name for p in left.iterdir()}
        if right.is_dir():
            names |= {p.name for p in right.iterdir()}
        for name in sorted(names):
            if not (right / name).is_file() or not (left / name).is_file():
                differences.append(f"{scenario.name}/{name} missing")
            elif not filecmp.cmp(left / name, right / name, shallow=False):
                differences.append(f"{scenario.name}/{name} differs")
    known = {scenario.name for scenario in SCENARIOS}
    differences += [f"{p.name} is not a scenario" for p in Path(committed).iterdir() if p.name not in known]
    return differences


def main():
    parser = argparse.ArgumentParser(description="Testbench cases of Saury-QKD.")
    parser.add_argument("--out", default=str(CASES))
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    if not args.check:
        for name, outcomes in write_cases(args.out):
            text = " ".join(f"{number}:{'KFD'[outcome]}{reconciled}" for number, outcome, reconciled in outcomes)
            print(f"{name:13s} {text}")
        return 0

    with tempfile.TemporaryDirectory() as fresh:
        write_cases(fresh)
        problems = compare(fresh, args.out)
    problems += rebuild(args.out)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(problems)} problems" if problems else "cases match the generator and the model")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
