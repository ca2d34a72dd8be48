#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from pathlib import Path

import scan_flush
from scan_flush import CHAINS, ROOT, check_chains, check_shift, cell_models, give_up, read_chains, \
    read_outputs, report, run, write_pattern

scan_flush.NAME = "scan_key"
INDEX = re.compile(r"\[(\d+)\]")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")

# RULE
# A register is flagged when its bits, in index order, hold RUN_BYTES consecutive key bytes. The
# run may start at any bit of the register, in either order of the register's bits, and with the
# key serialized either way within a byte. Three bytes would give about one false alarm in four
# on release 1.6's chains, because every bit offset is tried, so four are needed (the estimate is
# printed). The key FIFO keeps 32 bytes and a hash pass at least four, so four still catches both.
RUN_BYTES = 4


def register_groups(chains, bits):
    groups = {}
    for index in range(CHAINS):
        for flop in chains[index]:
            name = CELL_SUFFIX.sub("", flop)
            base = INDEX.sub("[*]", name)
            position = tuple(int(number) for number in INDEX.findall(name))
            groups.setdefault(base, []).append((position, bits[flop]))
    return {base: "".join(bit for _, bit in sorted(members)) for base, members in groups.items()}


def key_streams(key):
    low_first = "".join(format(byte, "08b")[::-1] for byte in key)
    high_first = "".join(format(byte, "08b") for byte in key)
    return {"key bit 0 first": low_first, "key bit 7 first": high_first}


def find_runs(stored, key_bits, key_bytes):
    # Every window of RUN_BYTES key bytes, by its first key byte
    width = 8 * RUN_BYTES
    windows = {}
    for first in range(key_bytes - RUN_BYTES + 1):
        windows.setdefault(key_bits[8 * first:8 * first + width], first)
    runs = []
    offset = 0
    while offset + width <= len(stored):
        first = windows.get(stored[offset:offset + width])
        if first is None:
            offset += 1
            continue
        length = RUN_BYTES
        while (first + length < key_bytes and offset + 8 * (length + 1) <= len(stored)
               and stored[offset + 8 * length:offset + 8 * (length + 1)]
               == key_bits[8 * (first + length):8 * (first + length + 1)]):
            length += 1
        runs.append((offset, first, length))
        offset += 8 * length
    return runs


def main():
    parser = argparse.ArgumentParser(description="Key bytes in the scan chains after a key has been read.")
    parser.add_argument("--netlist", default=ROOT / "build/flow/final.v", type=Path)
    parser.add_argument("--chains", default=ROOT / "build/flow/scan_chains.txt", type=Path)
    parser.add_argument("--bench", default=ROOT / "tb/saury_qkd_tb.sv", type=Path)
    parser.add_argument("--test", default="workload", help="bench test that completes a key")
    parser.add_argument("--work", default=ROOT / "build/own_checks/scan_key", type=Path)
    parser.add_argument("--extra", default=64, type=int, help="marker cycles beyond the longest chain")
    parser.add_argument("--jobs", default=2, type=int)
    parser.add_argument("--timeout", default=1800, type=int)
    parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--entry", default=2, type=int,
                        help="core_clk edges after test_mode rises before the first shift edge")
    args = parser.parse_args()
    args.work = args.work.resolve()

    for path in (args.netlist, args.chains, args.bench):
        if not path.is_file():
            give_up("inputs", f"{path} does not exist")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            give_up("inputs", f"{variable} is not set")
    args.work.mkdir(parents=True, exist_ok=True)

    # CHAINS AND MODELS
    chains = read_chains(args.chains)
    check_chains(chains, args.netlist, args.spares)
    cells, srams = cell_models(args.work)
    # The kit's SRAM models change the default net type, which the next file must not inherit.
    models = args.work / "models.sv"
    models.write_text("".join(f"`timescale 1ns/1ps\n{sram.read_text()}\n`default_nettype wire\n" for sram in srams)
                      + "`timescale 1ns/1ps\n" + cells.read_text()
                      + (ROOT / "scripts/netlist_cells.v").read_text())

    cycles = max(len(chain) for chain in chains.values()) + args.extra + args.entry
    pattern = args.work / "pattern.mem"
    streams = write_pattern(pattern, cycles)

    # BUILD
    start = time.time()
    binary = args.work / "obj/scan_key"
    binary.unlink(missing_ok=True)
    run(["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
         f"-DSCAN_KEY_CYCLES={cycles}", "--Mdir", str(args.work / "obj"), "--cc", "--main", "--exe", "--build",
         "-j", str(args.jobs), "--top-module", "saury_qkd_tb", "-o", "scan_key", "--x-initial", "unique",
         "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000", str(models),
         str(args.netlist), str(args.bench), str(ROOT / "scripts/scan_key_tb.sv")],
        args.work / "build.log", args.timeout)
    if not binary.is_file():
        give_up("tools", f"verilator built no binary, see {args.work / 'build.log'}")
    built = time.time() - start

    # SIMULATION
    # The bench reads its cases from tests/ under the project root.
    start = time.time()
    log = args.work / "simulation.log"
    run(["prlimit", "--fsize=200000000", "--core=0", "--stack=1000000000", str(binary), "+verilator+seed+1",
         f"+test={args.test}", "+period_ns=8.695", f"+pattern={pattern}"], log, args.timeout, cwd=ROOT)
    print(f"scan_key: built in {built:.0f} s, simulated in {time.time() - start:.0f} s")

    # KEY
    text = log.read_text()
    found = re.search(r"^SCAN_KEY key of block (\d+) complete at ([\d.]+) ns, (\d+) bytes, "
                      r"bench (\d+) bytes, (\d+) errors$", text, re.M)
    if not found:
        line = next((line for line in text.splitlines() if line.startswith(("SCAN_KEY", "ERROR"))), "nothing")
        give_up("key", f"no complete key in {log} ({line})")
    block, at, count, bench_count, errors = found.groups()
    key = {int(number): int(byte, 16) for number, byte in re.findall(r"^KEY (\d+) ([0-9a-f]{2})$", text, re.M)}
    key = [key[number] for number in sorted(key)]
    report(len(key) == int(count) == int(bench_count) and int(errors) == 0 and len(key) >= RUN_BYTES, "key",
           f"block {block}, {len(key)} bytes read at the key port by {float(at) / 1000:.1f} us, the bench took "
           f"{bench_count} and counts {errors} errors")
    if len(key) < RUN_BYTES:
        give_up("key", f"{len(key)} bytes are too few to look for")

    # SHIFT
    outputs = read_outputs(log, cycles, "SCAN_KEY done")
    check_shift(chains, streams, outputs, cycles, args.entry)

    # The scan outputs stay low over the entry edges, while the key flops are cleared.
    early = [cycle for cycle in range(args.entry) if "1" in outputs[cycle]]
    if args.entry:
        report(not early, "entry", f"host_out_data low before each of the {args.entry} entry edges" if not early
               else f"host_out_data not low before entry edges {', '.join(str(cycle + 1) for cycle in early)}")

    # STATE
    # The first bit out of a chain, after the entry edges, is its last flop.
    bits = {}
    for index in range(CHAINS):
        length = len(chains[index])
        for position, flop in enumerate(chains[index]):
            bits[flop] = outputs[args.entry + length - 1 - position][CHAINS - 1 - index]
    groups = register_groups(chains, bits)
    (args.work / "registers.txt").write_text("".join(f"{base} {groups[base]}\n" for base in sorted(groups)))

    # KEY BYTES IN REGISTERS
    width = 8 * RUN_BYTES
    windows = sum(len(stored) - width + 1 for stored in groups.values() if len(stored) >= width)
    chance = 4 * windows * (len(key) - RUN_BYTES + 1) / 2 ** width
    holders = 0
    for base in sorted(groups):
        stored = groups[base]
        for order, key_bits in key_streams(key).items():
            for direction, candidate in (("index order", stored), ("reversed", stored[::-1])):
                for offset, first, length in find_runs(candidate, key_bits, len(key)):
                    holders += 1
                    report(False, "key bits", f"{base} ({len(stored)} bits, {direction}, {order}) holds key bytes "
                           f"{first} to {first + length - 1} ({length} bytes) from its bit {offset}")
    if not holders:
        report(True, "key bits", f"no run of {RUN_BYTES} key bytes in {len(groups)} registers")

    # One register of 8 to 16 bits that matches a byte shows no leak by itself (chance 1 in 128 per
    # register), so these are listed for a reader and not counted.
    last = key_streams(key[-2:])
    for base in sorted(groups):
        stored = groups[base]
        if 8 <= len(stored) <= 16 and any(tail[-8:] in (stored[:8], stored[::-1][:8]) for tail in last.values()):
            print(f"note {base} ({len(stored)} bits) starts with the last key byte {key[-1]:02x}")
    print(f"note false-alarm chance of the key bits rule {chance:.1e}: {windows} windows of {width} bits "
          f"against {len(key) - RUN_BYTES + 1} key runs in 4 bit orders")

    misses = scan_flush.misses
    print(f"scan_key: {misses} misses" if misses else
          f"scan_key: no key bytes in the shifted-out state of {args.netlist}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
