#!/bin/bash
# Usage: scripts/xcheck.sh [--design FILE] [NETLIST]. Without a netlist only the RTL is simulated.
# The design file, relative to the checkout, names the RTL and macros of the level (PROBE_DESIGN, else
# design.json).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_WORK:-$root/build/own_checks/xcheck}
design=${PROBE_DESIGN:-design.json}
if [ "${1:-}" = "--design" ]; then
  design=${2:-}
  shift 2
fi
netlist=${1:-}
outputs="host_in_ready host_out_valid host_out_data key_valid key_data"
misses=0

miss() {
  echo "MISS $1"
  misses=$((misses + 1))
}

give_up() {
  miss "$1"
  echo "xcheck: cannot run, $misses misses"
  exit 1
}

cd "$root" || exit 1
mkdir -p "$work"
for tool in yosys iverilog vvp timeout python3; do
  command -v $tool > /dev/null || give_up "tools: $tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] && [ -n "${FLOW_HOME:-}" ] || give_up "inputs: PDK_ROOT or FLOW_HOME is not set"
[ -f "$design" ] || give_up "inputs: design file $design does not exist"
echo "xcheck: RTL of $design"
[ -z "$netlist" ] || [ -f "$netlist" ] || give_up "inputs: $netlist does not exist"

# KIT VIEWS
lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design") ||
  give_up "inputs: $design has no macro list"
sram_libs=""
sram_models=""
for macro in $macros; do
  sram_libs="$sram_libs $sram_dir/lib/${macro}_typ_1p20V_25C.lib"
  sram_models="$sram_models $sram_dir/verilog/$macro.v"
done
sram_models="$sram_models $sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_models="$sram_models $sram_dir/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# SIMULATION
# Each output is watched from 20 core cycles after the resets rise.
simulate() {
  local name=$1
  shift
  local log=$work/$name.log
  # iverilog exits with its error count, which wraps to 0 at 256.
  rm -f "$work/$name.vvp"
  if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$work/$name.vvp" -s xcheck_tb \
      scripts/xcheck_tb.v "$@" $sram_models > "$work/${name}_compile.log" 2>&1 ||
      grep -q "error:" "$work/${name}_compile.log" || [ ! -f "$work/$name.vvp" ]; then
    miss "$name: iverilog failed or ran over 600 s, see $work/${name}_compile.log"
    return
  fi
  if ! timeout 600 vvp -n "$work/$name.vvp" > "$log" 2>&1 || ! grep -q "^XCHECK watched" "$log"; then
    miss "$name: the simulation did not finish, see $log"
    return
  fi
  local window
  window=$(sed -n 's/^XCHECK watched //p' "$log")
  for port in $outputs; do
    local bad
    bad=$(grep "^BAD $port " "$log")
    if [ -n "$bad" ]; then
      set -- $bad
      miss "$name $port: X or Z at $3 ns ($4)"
    else
      echo "PASS $name $port: never X or Z from $window"
    fi
  done
}

# RTL
# Icarus cannot read the RTL as written (inside, casts, genvar selects), so
# it runs the elaboration that synthesis starts from, with every register
# and mux in place and nothing optimized away.
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  give_up "inputs: $design has no file list"
for file in $files; do
  [ -f "$file" ] || give_up "inputs: $file is missing"
done
if yosys -m slang -q -l "$work/rtl_elaboration.log" -p "
    read_liberty -lib $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib $sram_libs
    read_slang --no-implicit-memories --top saury_qkd $files
    hierarchy -top saury_qkd
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $work/saury_qkd_rtl.v" > /dev/null 2>&1; then
  simulate rtl "$work/saury_qkd_rtl.v" scripts/sim_cells.sv
else
  miss "rtl: elaboration failed, see $work/rtl_elaboration.log"
fi

# NETLIST
if [ -n "$netlist" ]; then
  if yosys -q -l "$work/cells.log" -p "
      read_liberty -ignore_miss_func $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
      read_liberty -ignore_miss_func $lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib
      write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
    simulate netlist "$netlist" "$work/cells.v" scripts/netlist_cells.v
  else
    miss "netlist: no cell models from Liberty, see $work/cells.log"
  fi
fi

if [ $misses -gt 0 ]; then
  echo "xcheck: $misses misses"
  exit 1
fi
echo "xcheck: every output is driven to 0 or 1${netlist:+, in the RTL and in $netlist}"
