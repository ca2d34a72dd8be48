#!/usr/bin/env python3
"""Runs the sustained workload at several column counts. Each count fails
unless the bench passes, the hash stays within 2,200 cycles at 128 columns
scaled by 128/C, and reconciliation takes no more cycles than the hash. The
bench itself never overrides a parameter, so a copy of it with the override
is built in a scratch folder."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
BOUND_AT_128 = 2200


def build(design, columns, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    text = (ROOT / design["bench"]["files"][0]).read_text()
    text, count = re.subn(r"\bsaury_qkd\s+dut\b", f"saury_qkd #(.HASH_COLUMNS({columns})) dut", text)
    if count != 1:
        sys.exit("hash_columns: the bench's dut instance was not found")

    # An unchanged copy keeps its date, so Verilator can skip a build whose sources are identical.
    bench = folder / "bench.sv"
    if not bench.exists() or bench.read_text() != text:
        bench.write_text(text)

    macros = [SRAM / f"{name}.v" for name in design["macros"]]
    macros += [SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", SRAM / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources = [str(ROOT / name) for name in design["files"]] + [str(ROOT / "scripts/sim_cells.sv")]
    sources += [str(path) for path in macros] + [str(bench)] + [str(ROOT / name) for name in design["bench"]["files"][1:]]
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        sys.exit(f"hash_columns: missing sources: {' '.join(missing)}")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", str(jobs), "--top-module", design["bench"]["top"],
               "--Mdir", str(folder / "obj"), "-o", "bench"] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"hash_columns: the build at {columns} columns failed:\n{result.stderr[-3000:]}")
    return folder / "obj" / "bench"


def run(program, period):
    try:
        result = subprocess.run([str(program), "+test=workload", f"+period_ns={period}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, {}, "the run took more than 600 s"
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", result.stdout, re.M))
    passed = result.returncode == 0 and "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout
    return passed, figures, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.environ.get("PROBE_DESIGN") or "design.json",
                        help="design file of the level, relative to the checkout (PROBE_DESIGN, else design.json)")
    parser.add_argument("--columns", type=int, nargs="+", default=[96, 128])
    parser.add_argument("--out", default=str(ROOT / "build/hash_columns"))
    parser.add_argument("--period", type=float, default=8.695)
    parser.add_argument("--bound", type=float, default=BOUND_AT_128)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    design_file = ROOT / options.design
    if not design_file.is_file():
        sys.exit(f"hash_columns: {options.design} does not exist")
    design = json.loads(design_file.read_text())
    print(f"hash_columns: {options.design}, bench {design['bench']['files'][0]}")

    misses = 0
    print(f"{'columns':>8} {'hash cycles':>12} {'at 128 columns':>15} {'bound':>6} {'recon cycles':>13} {'margin':>7}  bench")
    for columns in options.columns:
        program = build(design, columns, Path(options.out) / str(columns), options.jobs)
        passed, figures, text = run(program, options.period)
        (Path(options.out) / str(columns) / "workload.log").write_text(text)
        if not all(name in figures for name in ("hash_cycles", "hash_columns", "recon_cycles")):
            print(f"{columns:>8} no hash or recon figures; the run printed:\n{text[-2000:]}")
            misses += 1
            continue
        cycles = int(figures["hash_cycles"])
        reported = int(figures["hash_columns"])
        recon = int(figures["recon_cycles"])
        scaled = cycles * reported / 128
        margin = cycles - recon
        ok = passed and reported == columns and scaled <= options.bound and margin >= 0
        misses += not ok
        notes = []
        if reported != columns:
            notes.append(f"chip reports {reported} columns")
        if scaled > options.bound:
            notes.append("hash over the bound")
        if margin < 0:
            notes.append(f"reconciliation {-margin} cycles slower than the hash")
        print(f"{columns:>8} {cycles:>12} {scaled:>15.1f} {options.bound:>6.0f} {recon:>13} {margin:>7}  "
              f"{'pass' if passed else 'FAIL'}{''.join(f', {note}' for note in notes)}")
    print("hash_columns:", "every column count passed" if misses == 0 else f"{misses} column counts missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
