#!/bin/bash
set -u
cd "$(dirname "$0")"
BUILD=../build/formal
MUTANTS=$BUILD/mutants
mkdir -p "$MUTANTS"

# MUTATED COPIES
# Each copy comes from the RTL by sed, renamed, and a copy whose count of
# changed lines differs from the expected one fails the run.
mutate() {
  local source=$1 target=$2 module=$3 lines=$4
  shift 4
  sed -e "s/^module $module (/module ${module}_mutant (/" "$@" "../rtl/$source" > "$MUTANTS/$target"
  local changed
  changed=$(diff "../rtl/$source" "$MUTANTS/$target" | grep -c '^>')
  if [ "$changed" -ne "$lines" ]; then
    echo "FORMAL ERROR $target: $changed lines changed, expected $lines"
    exit 1
  fi
}

# The stuck enable drives both A_MEN and A_WEN
mutate hash_buffer.sv hash_buffer_mutant.sv hash_buffer 3 \
  -e "s/(write_enable),/(1'b1),/"
mutate hash_buffer.sv hash_buffer_bad.sv hash_buffer 2 \
  -e "s/write_enable <= buf_a_we;/write_enable <= 1'b0;/"
mutate index_table_ram.sv index_table_ram_mutant.sv index_table_ram 2 \
  -e "s/ren_q    <= en \&\& !we;/ren_q    <= en \&\& !1'b0;/"
mutate index_table_ram.sv index_table_ram_bad.sv index_table_ram 2 \
  -e "s/ren_q    <= en \&\& !we;/ren_q    <= 1'b0;/"

# The bad control keeps its module name, since the proof reads it in place of the RTL file
sed -e "s/end else if (in_use\[cmd_aux_q\[0\]\]) begin/end else if (1'b0) begin/" \
  ../rtl/index_table_control.sv > "$MUTANTS/index_table_control_bad.sv"
if [ "$(diff ../rtl/index_table_control.sv "$MUTANTS/index_table_control_bad.sv" | grep -c '^>')" -ne 1 ]; then
  echo "FORMAL ERROR index_table_control_bad.sv: the substitution did not change one line"
  exit 1
fi

# PROOFS
# file, task, expected status, and for a failure the assertion that must fail
PROOFS=(
  "hash_buffer.sby mutant PASS -"
  "hash_buffer.sby bad FAIL output_equal"
  "hash_buffer.sby free_reads FAIL output_equal"
  "table_ram.sby mutant PASS -"
  "table_ram.sby bad FAIL output_equal"
  "table_ram.sby collide FAIL output_equal"
  "table_collision.sby prove PASS -"
  "table_collision.sby bad FAIL _apart"
)

failures=0
for entry in "${PROOFS[@]}"; do
  read -r file task expected label <<< "$entry"
  name="${file%.sby}_$task"
  rm -rf "${BUILD:?}/$name"
  start=$(date +%s)
  timeout 1800 sby -f -d "$BUILD/$name" "$file" "$task" > "$BUILD/$name.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  status=$(awk '{print $1; exit}' "$BUILD/$name/status" 2> /dev/null)
  status=${status:-ERROR}
  verdict=ok
  if [ "$status" != "$expected" ]; then
    verdict=wrong
  elif [ "$expected" = FAIL ] && ! grep -q "failed assertion.*$label" "$BUILD/$name.log"; then
    verdict=wrong
  fi
  printf '%-30s %-7s expected %-4s %5d s  %s\n' "$name" "$status" "$expected" "$seconds" "$verdict"
  [ "$verdict" = ok ] || failures=$((failures + 1))
done

if [ "$failures" -ne 0 ]; then
  echo "FORMAL FAIL: $failures of ${#PROOFS[@]} runs ended otherwise than expected"
  exit 1
fi
echo "FORMAL PASS: ${#PROOFS[@]} of ${#PROOFS[@]} runs as expected"
