#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}

NAME = "scan_flush"
misses = 0

# The test entry flops load their own data input in shift too, and stay out of the chains.
UNCHAINED = re.compile(r"^u_core/u_clock_reset/test_(seen|ready)\$")


def report(passed, item, text):
    global misses
    print(f"{'PASS' if passed else 'MISS'} {item}: {text}")
    if not passed:
        misses += 1


def give_up(item, text):
    report(False, item, text)
    print(f"{NAME}: cannot run, {misses} misses")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except FileNotFoundError:
        give_up("tools", f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        give_up("tools", f"{command[0]} ran over {timeout} s, see {log}")
    if result.returncode != 0:
        give_up("tools", f"{command[0]} failed with exit code {result.returncode}, see {log}")


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 4 or not fields[0].isdigit() or not fields[2].isdigit():
            give_up("chain file", f"line {number} of {path} is not 'index domain length flops...'")
        index, length, flops = int(fields[0]), int(fields[2]), [plain(flop) for flop in fields[3:]]
        if length != len(flops) or index in chains:
            give_up("chain file", f"line {number} of {path} gives chain {index} a length of {length} "
                                  f"with {len(flops)} flops, or repeats it")
        chains[index] = flops
    if sorted(chains) != list(range(CHAINS)):
        give_up("chain file", f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def check_chains(chains, netlist, spares):
    masters = {plain(name): master for master, name in INSTANCE.findall(netlist.read_text())
               if master not in KEYWORDS}
    # Spare flops are placed after stitching and belong to no chain.
    scan_flops = {name for name, master in masters.items()
                  if master.startswith("sg13g2_sdf") and not name.startswith(spares)}
    listed = [flop for index in range(CHAINS) for flop in chains[index]]
    unknown = [flop for flop in listed if flop not in scan_flops]
    repeated = len(listed) - len(set(listed))
    unchained = {name for name in scan_flops if UNCHAINED.match(name)}
    left_out = scan_flops - set(listed) - unchained
    report(not unknown and not repeated and not left_out, "chains",
           f"{len(listed)} flops listed in {CHAINS} chains, {len(scan_flops)} scan flops in the netlist, "
           f"{len(unknown)} listed flops not scan flops of the netlist"
           + (f" (first {unknown[0]})" if unknown else "")
           + f", {repeated} repeated, {len(left_out)} in no chain"
           + (f" (first {sorted(left_out)[0]})" if left_out else "")
           + f", {len(unchained - set(listed))} test entry flops kept out")


def cell_models(work):
    # Flops from read_liberty assign Q by a nonblocking assignment, so a
    # deeper branch of the clock tree never sees the new value of a neighbour.
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = work / "cells.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {platform}/sg13g2_stdcell_typ_1p20V_25C.lib; "
         f"read_liberty -ignore_miss_func {platform}/sg13g2_io_typ_1p2V_3p3V_25C.lib; "
         f"write_verilog -noattr {cells}"], work / "cells.log", 300)

    # The scan multiplexer comes out as and-or gates, which give X for an unknown SCE even with
    # SCD equal to D. A test entry flop's SCE is scan enable, which is unknown until that flop
    # settles, so in four-state simulation it would never settle. A conditional operator gives
    # the value of equal inputs, as the cell does.
    text = cells.read_text()
    text, count = re.subn(r"assign (_\d+_) = SCE & SCD;\n(\s*)assign (_\d+_) = (_\d+_) & D;\n\s*assign (_\d+_) = \1 \| \3;",
                          r"assign \1 = SCE & SCD;\n\2assign \3 = \4 & D;\n\2assign \5 = SCE ? SCD : D;", text)
    scan_cells = len(re.findall(r"^module sg13g2_sdf", text, re.M))
    if count == 0 or count != scan_cells:
        give_up("cell models", f"{count} scan multiplexers found in {scan_cells} scan flop models of {cells}")
    cells.write_text(text)
    macros = json.loads((ROOT / "design.json").read_text())["macros"]
    srams = [sram_dir / f"{macro}.v" for macro in macros] + \
            [sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             sram_dir / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    return cells, srams


def write_pattern(path, cycles):
    # Every chain shifts its own random bits, so a chain that is longer,
    # shorter or crossed with another cannot match by chance.
    streams = []
    for index in range(CHAINS):
        generator = random.Random(7919 * (index + 1))
        streams.append([generator.getrandbits(1) for _ in range(cycles)])
    path.write_text("".join(
        "".join(str(streams[index][cycle]) for index in reversed(range(CHAINS))) + "\n"
        for cycle in range(cycles)))
    return streams


def read_outputs(log, cycles, done):
    outputs = {}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT" and len(fields[2]) == CHAINS:
            outputs[int(fields[1])] = fields[2]
    if sorted(outputs) != list(range(cycles)) or done not in log.read_text():
        give_up("simulation", f"{log} holds {len(outputs)} of {cycles} cycles")
    return outputs


def check_shift(chains, streams, outputs, cycles, entry=0):
    # The word applied before rising edge n leaves a chain of length L
    # before edge n + L. Words applied during the test entry edges are not
    # shifted in, so the comparison starts entry cycles later.
    for index in range(CHAINS):
        length = len(chains[index])
        sent = [str(bit) for bit in streams[index]]
        seen = [outputs[cycle][CHAINS - 1 - index] for cycle in range(cycles)]

        def delay_fits(delay):
            return all(seen[cycle] == sent[cycle - delay] for cycle in range(delay + entry, cycles))

        if delay_fits(length):
            report(True, f"chain {index}", f"{length} flops, the pattern leaves after {length} cycles")
            continue
        found = [delay for delay in range(cycles - 32) if delay_fits(delay)]
        report(False, f"chain {index}", f"{length} flops, but the pattern "
               + (f"leaves after {found[0]} cycles" if found else "never leaves intact")
               + f" on host_out_data[{index}]")


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the final netlist.")
    parser.add_argument("--netlist", default=ROOT / "build/flow/final.v", type=Path)
    parser.add_argument("--chains", default=ROOT / "build/flow/scan_chains.txt", type=Path)
    parser.add_argument("--work", default=ROOT / "build/own_checks/scan_flush", type=Path)
    parser.add_argument("--extra", default=64, type=int, help="cycles beyond the longest chain")
    parser.add_argument("--timeout", default=1800, type=int)
    parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not path.is_file():
            give_up("inputs", f"{path} does not exist")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            give_up("inputs", f"{variable} is not set")
    args.work.mkdir(parents=True, exist_ok=True)

    # CHAINS AGAINST THE NETLIST
    chains = read_chains(args.chains)
    check_chains(chains, args.netlist, args.spares)
    cells, srams = cell_models(args.work)

    # PATTERN
    cycles = max(len(chain) for chain in chains.values()) + args.extra
    pattern = args.work / "pattern.mem"
    streams = write_pattern(pattern, cycles)

    # SIMULATION
    # iverilog exits with its error count, which wraps to 0 at 256, so the
    # log is read too.
    binary = args.work / "scan_flush.vvp"
    binary.unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "scan_flush_tb",
         f"-Pscan_flush_tb.CYCLES={cycles}", str(ROOT / "scripts/scan_flush_tb.v"), str(args.netlist),
         str(cells), str(ROOT / "scripts/netlist_cells.v")] + [str(sram) for sram in srams],
        args.work / "compile.log", 600)
    if not binary.is_file() or "error:" in (args.work / "compile.log").read_text():
        give_up("tools", f"iverilog reported errors, see {args.work / 'compile.log'}")
    log = args.work / "simulation.log"
    run(["vvp", "-n", str(binary), f"+pattern={pattern}"], log, args.timeout)

    outputs = read_outputs(log, cycles, "SCAN_FLUSH done")

    # RESULT
    check_shift(chains, streams, outputs, cycles)

    print(f"scan_flush: {misses} misses" if misses else f"scan_flush: {CHAINS} chains flush in {args.netlist}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
