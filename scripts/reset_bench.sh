#!/bin/bash
# Usage: scripts/reset_bench.sh WORK ROUNDS TEST... Builds the reset probe and runs each test once.
# PROBE_DESIGN, PROBE_RTL and PROBE_TB name another design file and source folders (an ECO's copies),
# PROBE_DEFINES adds Verilator defines to the build, and PROBE_JOBS sets its jobs (2).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
rounds=$2
shift 2
tests="$*"
design=${PROBE_DESIGN:-design.json}
rtl_dir=${PROBE_RTL:-rtl}
tb_dir=${PROBE_TB:-tb}
cd "$root" || exit 1
mkdir -p "$work"
work=$(cd "$work" && pwd)

give_up() {
  echo "reset-bench: FAIL, $1"
  exit 1
}

for tool in verilator python3 prlimit; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done
[ -n "$tests" ] || give_up "no test named"
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
for file in "$design" "$tb_dir/saury_qkd_tb.sv" "$tb_dir/saury_qkd_reset_tb.sv"; do
  [ -f "$file" ] || give_up "$file is missing"
done

# MODELS
# Kit SRAM models as the sign-off bench takes them, and the project's own cell models.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog
macros=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["macros"]))') ||
  give_up "$design has no macro list"
: > "$work/models.sv"
for model in $macros RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  if [ -f "$sram/$model.v" ]; then
    file=$sram/$model.v
  elif [ -f "$platform/$model.v" ]; then
    file=$platform/$model.v
  else
    give_up "no model of $model"
  fi
  { echo '`timescale 1ns/1ps'; cat "$file"; echo; echo '`default_nettype wire'; } >> "$work/models.sv"
done
cat scripts/sim_cells.sv >> "$work/models.sv"

# BUILD
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["files"]))') ||
  give_up "$design has no file list"
for file in $rtl; do
  [ -f "$file" ] || give_up "$file is missing"
done
start=$(date +%s)
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= ${PROBE_DEFINES:-} --Mdir "$work/obj" --cc --main --exe \
    --build -j ${PROBE_JOBS:-2} --prefix Vprobe --top-module saury_qkd_reset_tb -o probe --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 "-I$tb_dir" "-I$rtl_dir" "$work/models.sv" $rtl "$tb_dir/saury_qkd_tb.sv" \
    "$tb_dir/saury_qkd_reset_tb.sv" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  give_up "the probe did not build, see $work/build.log"
fi
echo "reset-bench: built in $(( $(date +%s) - start )) s"

# RUNS
failed=0
# A run is named TEST, TEST:CROSSING or TEST:CROSSING:ROUNDS, with the crossing that the probe
# forces in it and its own number of rounds.
for run in $tests; do
  IFS=: read -r test probe count <<< "$run"
  probe=${probe:-all}
  count=${count:-$rounds}
  log=$work/$test.$probe.log
  start=$(date +%s)
  prlimit --fsize=50000000 --core=0 --stack=1000000000 "$work/obj/probe" +verilator+seed+1 "+test=$test" \
    "+probe=$probe" +period_ns=8.695 "+cross_rounds=$count" ${RESET_ARGS:-} > "$log" 2>&1
  seconds=$(( $(date +%s) - start ))
  if grep -q '^BENCH PASS' "$log"; then
    echo "reset-bench: $run BENCH PASS in $seconds s"
  else
    echo "reset-bench: $run FAILED in $seconds s: $(grep -m1 -E 'ERROR|BENCH FAIL|error' "$log")"
    failed=$((failed + 1))
  fi
done

# COVER POINTS
# A point counts once any run reaches it, and a point that no run printed is missed too.
python3 - "$work" $tests <<'EOF' || failed=$((failed + 1))
import re
import sys
work, runs = sys.argv[1], sys.argv[2:]
counts = {}
for run in runs:
    test, probe = (run.split(":") + ["", ""])[:2]
    try:
        text = open(f"{work}/{test}.{probe or 'all'}.log").read()
    except OSError:
        continue
    for name, count, _ in re.findall(r"^RESET COVER (.+): (\d+)( MISSED)?\s*$", text, re.M):
        counts[name] = counts.get(name, 0) + int(count)
expected = ["host output FIFO write", "key FIFO write", "event queue pop", "recon event queue full",
            "detector entry, valid before, data after"]
for name in expected:
    counts.setdefault(name, 0)
missed = [name for name, count in counts.items() if count == 0]
for name in sorted(counts):
    print(f"reset-bench: cover {name}: {counts[name]}")
if missed:
    print(f"reset-bench: {len(missed)} of {len(counts)} cover points missed: {', '.join(sorted(missed))}")
    sys.exit(1)
print(f"reset-bench: all {len(counts)} cover points hit")
EOF

if [ $failed -gt 0 ]; then
  echo "reset-bench: FAIL"
  exit 1
fi
echo "reset-bench: PASS, $(echo $tests | wc -w) runs"
