#!/usr/bin/env bash
# Generate, compile and run each Murphi model; exit non-zero unless every case meets its expectation.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
out="${MODEL_BUILD:-$here/../../build/model}"
threads="${MODEL_THREADS:-2}"
limit="${MODEL_TIMEOUT:-300}"
faults="$here/known_faults"
mkdir -p "$out"

trim() {
  sed -E 's/^[[:space:]]+|[[:space:]]+$//g' <<< "$1"
}

# CASES
# name | model | expected verdict (pass or error) | text of the expected error | constant overrides
# A deliberate fault that shows in more than one check names each text, joined by " // ".
cases=(
  "exchange|exchange.m|pass||BLOCK_BUDGET=1 SETTLE_CHECK=false"
  "exchange_two_blocks|exchange.m|pass||EARLY_SENDS=0 TABLE_CHANGES=false SETTLE_CHECK=false CORE_RESET=false"
  "exchange_tag_at_push|exchange.m|error|peer TAG taken before the chip sent its own|BLOCK_BUDGET=1 SETTLE_CHECK=false TAG_AT_PUSH=true"
  "exchange_events_lost|exchange.m|error|deadlock|BLOCK_BUDGET=1 EVENTS_KEPT=false DET_RESET=false CORE_RESET=false"
  "exchange_tag_after_send|exchange.m|pass||BLOCK_BUDGET=1 DET_RESET=false CORE_RESET=false TABLE_CHANGES=false"
  "exchange_host_reset_tables|exchange.m|pass||BLOCK_BUDGET=1 DET_RESET=false CORE_RESET=false EARLY_SENDS=0 SETTLE_CHECK=false"
  "exchange_start_at_next|exchange.m|error|STARTED taken for the wrong START|DET_RESET=false CORE_RESET=false TABLE_CHANGES=false START_RULE=0"
  "exchange_start_one_past|exchange.m|pass||BLOCK_BUDGET=1 DET_RESET=false CORE_RESET=false TABLE_CHANGES=false START_RULE=1"
  "exchange_start_before_abandon|exchange.m|pass||BLOCK_BUDGET=1 DET_RESET=false CORE_RESET=false TABLE_CHANGES=false ABANDON_FIRST=false"
  "exchange_one_past_before_abandon|exchange.m|error|mask words of a block that is not open // chip packet for a block the host has closed|DET_RESET=false CORE_RESET=false TABLE_CHANGES=false START_RULE=1 ABANDON_FIRST=false"
  "exchange_detector_reset|exchange.m|pass||BLOCK_BUDGET=1 HOST_RESET=false CORE_RESET=false SETTLE_CHECK=false"
  "exchange_core_reset|exchange.m|pass||BLOCK_BUDGET=1 HOST_RESET=false DET_RESET=false"
  "exchange_repeat|exchange.m|pass||BLOCK_BUDGET=1 HOST_RESET=false DET_RESET=false CORE_RESET=false REPEATS=1"
  "exchange_no_pass_check|exchange.m|error|peer packet of an earlier step taken again|BLOCK_BUDGET=1 HOST_RESET=false DET_RESET=false CORE_RESET=false REPEATS=1 NO_PASS_CHECK=true"
  "exchange_replay|exchange.m|pass||REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 DET_RESET=false CORE_RESET=false TABLE_CHANGES=false"
  "exchange_replay_full|exchange.m|error|a host reset meets a full output queue and more queued events|REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 DET_RESET=false CORE_RESET=false TABLE_CHANGES=false FULL_WITNESS=true"
  "exchange_replay_three_kept|exchange.m|error|event lost|REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 DET_RESET=false CORE_RESET=false TABLE_CHANGES=false KEPT_EVENTS=3"
  "exchange_replay_drop_fewer|exchange.m|error|event taken twice|REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 DET_RESET=false CORE_RESET=false TABLE_CHANGES=false DROP_FEWER=1"
  "exchange_replay_four_numbers|exchange.m|error|event taken twice|REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 DET_RESET=false CORE_RESET=false TABLE_CHANGES=false EV_IDS=4"
  "exchange_replay_core_reset|exchange.m|pass||REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 DET_RESET=false TABLE_CHANGES=false EARLY_SENDS=0 SETTLE_CHECK=false"
  "exchange_replay_detector_reset|exchange.m|pass||REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 HOST_RESET=false CORE_RESET=false TABLE_CHANGES=false EARLY_SENDS=0"
  "exchange_replay_marker_first|exchange.m|error|ABANDONED for a block the host never opened|REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 HOST_RESET=false CORE_RESET=false TABLE_CHANGES=false EARLY_SENDS=0 MARKER_WAITS=false"
  "exchange_replay_both_resets|exchange.m|pass||REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 CORE_RESET=false TABLE_CHANGES=false EARLY_SENDS=0"
  "exchange_replay_marker_cleared|exchange.m|error|a host reset clears a marker that waits for queued events|REPLAY=true STALE_EVENTS=4 BLOCK_BUDGET=1 CORE_RESET=false TABLE_CHANGES=false EARLY_SENDS=0 MARKER_WITNESS=true"
  "pipeline|pipeline.m|pass||BLOCK_BUDGET=1"
  "pipeline_no_table_delay|pipeline.m|pass||TABLE_DELAY=false"
  "pipeline_four_stale_events|pipeline.m|pass||STALE_EVENTS=4 BLOCK_BUDGET=1"
  "pipeline_three_stale_events|pipeline.m|pass||STALE_EVENTS=3 BLOCK_BUDGET=3 COMMANDS=false"
  "pipeline_queued_into_reset|pipeline.m|error|no block from before a host reset is reconciled after it|STALE_EVENTS=3 BLOCK_BUDGET=3 COMMANDS=false ABANDON_LATE=false"
  "pipeline_no_in_use|pipeline.m|error|the gather reads a ready table that no write touches|NO_IN_USE=true"
  "pipeline_tag_wait|pipeline.m|pass||BLOCK_BUDGET=4 COMMANDS=false STALE_EVENTS=4"
  "pipeline_tag_wait_two_entries|pipeline.m|error|recon queue overflow|BLOCK_BUDGET=4 COMMANDS=false QUEUE_DEPTH=2 ABANDON_LOOP=2"
  "pipeline_reset_queue_full|pipeline.m|error|a host reset meets a full recon queue|BLOCK_BUDGET=4 COMMANDS=false FULL_WITNESS=true"
  "pipeline_short_abandon_loop|pipeline.m|error|every bank slot has one role|BLOCK_BUDGET=4 COMMANDS=false ABANDON_LOOP=2"
)

selected=()
for entry in "${cases[@]}"; do
  name="${entry%%|*}"
  if [ "$#" -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    selected+=("$entry")
  fi
done

# BUILD
# Compiling takes most of the wall time of the set, so every case is generated and
# compiled ahead of the runs, as many at once as the runs have threads. The verifiers are
# built with -O1, because -O2 took more than twice as long to compile, more than the
# faster search gave back.
build_case() {
  local name="$1" model="$2" overrides="$3"
  local dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$here/$model" "$dir/model.m"
  for pair in $overrides; do
    key="${pair%%=*}"
    value="${pair#*=}"
    if ! grep -Eq "^  $key +: " "$dir/model.m"; then
      echo "no constant $key in $model" > "$dir/build.log"
      return
    fi
    sed -Ei "s/^(  $key +: )[^;]+;/\1$value;/" "$dir/model.m"
  done
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$dir/model.c" "$dir/model.m" \
       > "$dir/rumur.log" 2>&1; then
    echo "rumur failed, see $dir/rumur.log" > "$dir/build.log"
  elif ! cc -O1 -mcx16 -o "$dir/verifier" "$dir/model.c" -lpthread > "$dir/cc.log" 2>&1; then
    echo "cc failed, see $dir/cc.log" > "$dir/build.log"
  fi
}

build_start=$(date +%s)
running=0
for entry in "${selected[@]}"; do
  IFS='|' read -r name model expect expect_text overrides <<< "$entry"
  build_case "$name" "$model" "$overrides" &
  running=$((running + 1))
  if [ "$running" -ge "$threads" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait
echo "built ${#selected[@]} verifiers in $(( $(date +%s) - build_start )) s"

total=0
met=0
known=0
frozen=0
printf '%-34s %-6s %-8s %12s %12s %8s  %s\n' case expect verdict states rules seconds result

for entry in "${selected[@]}"; do
  IFS='|' read -r name model expect expect_text overrides <<< "$entry"
  total=$((total + 1))
  dir="$out/$name"

  # RUN
  verdict=broken
  detail=""
  states=""
  rules=""
  start=$(date +%s)
  if [ -s "$dir/build.log" ]; then
    detail="$(cat "$dir/build.log")"
  elif [ ! -x "$dir/verifier" ]; then
    detail="no verifier built"
  else
    set +e
    timeout "$limit" "$dir/verifier" > "$dir/verifier.log" 2>&1
    status=$?
    set -e
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$dir/verifier.log" | tail -1 | tr -dc '0-9' || true)
    rules=$(grep -Eo '[0-9]+ rules fired' "$dir/verifier.log" | tail -1 | tr -dc '0-9' || true)
    if [ "$status" -eq 124 ]; then
      detail="timed out after ${limit} s"
    elif [ "$status" -eq 0 ] && grep -q 'No error found' "$dir/verifier.log"; then
      verdict=pass
    elif [ "$status" -ne 0 ] && grep -q 'error(s) found' "$dir/verifier.log"; then
      verdict=error
      detail=$(grep -A2 'error trace for the error' "$dir/verifier.log" | sed -n 3p | sed 's/^[[:space:]]*//')
    else
      detail="verifier exit $status without a verdict"
    fi
  fi
  seconds=$(( $(date +%s) - start ))

  # JUDGE
  # A case listed in known_faults keeps a fault of the frozen RTL. An error case that meets
  # its expectation is marked with that fault. A pass case that fails on it is a known miss
  # and still fails the run. The listed error text must match, so another error is not hidden.
  reason=""
  if [ "$verdict" = error ] && [ -f "$faults" ]; then
    while IFS='|' read -r fault_case fault_text fault_reason; do
      fault_case="$(trim "$fault_case")"
      fault_text="$(trim "$fault_text")"
      if [ "$fault_case" = "$name" ] && [[ "$detail" == *"$fault_text"* ]]; then
        reason="$(trim "$fault_reason")"
        break
      fi
    done < <(grep -v '^#' "$faults" | grep '|')
  fi
  text_met=false
  if [ "$verdict" = error ]; then
    rest="$expect_text"
    while [ -n "$rest" ]; do
      text="${rest%% // *}"
      if [ "$text" = "$rest" ]; then rest=""; else rest="${rest#* // }"; fi
      if [ -n "$text" ] && [[ "$detail" == *"$text"* ]]; then text_met=true; fi
    done
  fi
  result="UNEXPECTED $detail"
  if [ "$verdict" = "$expect" ]; then
    if [ "$verdict" = pass ] || [ "$text_met" = true ]; then
      met=$((met + 1))
      result="ok $detail"
      if [ -n "$reason" ]; then
        frozen=$((frozen + 1))
        result="ok, frozen RTL fault: $reason ($detail)"
      fi
    else
      result="UNEXPECTED other error: $detail"
    fi
  elif [ "$expect" = pass ] && [ -n "$reason" ]; then
    known=$((known + 1))
    result="known miss, $reason ($detail)"
  fi
  printf '%-34s %-6s %-8s %12s %12s %8s  %s\n' "$name" "$expect" "$verdict" "${states:--}" "${rules:--}" "$seconds" "$result"
done

# VERDICT
failed=$((total - met))
echo "model: $met of $total cases met their expectation ($frozen on a frozen RTL fault), $failed failed ($known known misses on RTL faults, $((failed - known)) unexpected), $(( $(date +%s) - build_start )) s in all"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
