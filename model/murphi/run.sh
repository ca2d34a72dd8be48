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
cases=(
  "exchange|exchange.m|pass||BLOCK_BUDGET=1"
  "exchange_two_blocks|exchange.m|pass||EARLY_SENDS=0 TABLE_CHANGES=false SETTLE_CHECK=false"
  "exchange_tag_at_push|exchange.m|error|peer TAG taken before the chip sent its own|BLOCK_BUDGET=1 TAG_AT_PUSH=true"
  "exchange_events_lost|exchange.m|error|deadlock|EVENTS_KEPT=false DET_RESET=false CORE_RESET=false"
  "exchange_tag_after_send|exchange.m|pass||DET_RESET=false CORE_RESET=false TABLE_CHANGES=false"
  "exchange_host_reset_tables|exchange.m|pass||DET_RESET=false CORE_RESET=false EARLY_SENDS=0 SETTLE_CHECK=false"
  "exchange_start_at_next|exchange.m|error|STARTED taken for the wrong START|DET_RESET=false CORE_RESET=false TABLE_CHANGES=false START_RULE=0"
  "exchange_start_one_past|exchange.m|pass||DET_RESET=false CORE_RESET=false TABLE_CHANGES=false START_RULE=1"
  "exchange_start_before_abandon|exchange.m|pass||DET_RESET=false CORE_RESET=false TABLE_CHANGES=false ABANDON_FIRST=false"
  "exchange_one_past_before_abandon|exchange.m|error|mask words of a block that is not open|DET_RESET=false CORE_RESET=false TABLE_CHANGES=false START_RULE=1 ABANDON_FIRST=false"
  "exchange_detector_reset|exchange.m|pass||HOST_RESET=false CORE_RESET=false SETTLE_CHECK=false"
  "exchange_core_reset|exchange.m|pass||HOST_RESET=false DET_RESET=false"
  "exchange_repeat|exchange.m|pass||HOST_RESET=false DET_RESET=false CORE_RESET=false REPEATS=1"
  "exchange_no_pass_check|exchange.m|error|peer packet of an earlier step taken again|HOST_RESET=false DET_RESET=false CORE_RESET=false REPEATS=1 NO_PASS_CHECK=true"
  "pipeline|pipeline.m|pass||"
  "pipeline_no_table_delay|pipeline.m|pass||TABLE_DELAY=false"
  "pipeline_four_stale_events|pipeline.m|pass||STALE_EVENTS=4"
  "pipeline_three_stale_events|pipeline.m|pass||STALE_EVENTS=3 BLOCK_BUDGET=3 COMMANDS=false"
  "pipeline_queued_into_reset|pipeline.m|error|no block from before a host reset is reconciled after it|STALE_EVENTS=3 BLOCK_BUDGET=3 COMMANDS=false ABANDON_LATE=false"
  "pipeline_no_in_use|pipeline.m|error|the gather reads a ready table that no write touches|NO_IN_USE=true"
)

total=0
met=0
known=0
printf '%-34s %-6s %-8s %12s %8s  %s\n' case expect verdict states seconds result

for entry in "${cases[@]}"; do
  IFS='|' read -r name model expect expect_text overrides <<< "$entry"
  if [ "$#" -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  total=$((total + 1))
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$here/$model" "$dir/model.m"

  for pair in $overrides; do
    key="${pair%%=*}"
    value="${pair#*=}"
    if ! grep -Eq "^  $key +: " "$dir/model.m"; then
      echo "$name: no constant $key in $model" >&2
      exit 2
    fi
    sed -Ei "s/^(  $key +: )[^;]+;/\1$value;/" "$dir/model.m"
  done

  # RUN
  verdict=broken
  detail=""
  states=""
  start=$(date +%s)
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$dir/model.c" "$dir/model.m" \
       > "$dir/rumur.log" 2>&1; then
    detail="rumur failed, see $dir/rumur.log"
  elif ! cc -O2 -mcx16 -o "$dir/verifier" "$dir/model.c" -lpthread > "$dir/cc.log" 2>&1; then
    detail="cc failed, see $dir/cc.log"
  else
    set +e
    timeout "$limit" "$dir/verifier" > "$dir/verifier.log" 2>&1
    status=$?
    set -e
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$dir/verifier.log" | tail -1 | tr -dc '0-9' || true)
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
  # A pass case that fails on a listed RTL fault is a known miss: it is reported as such
  # and still fails the run. The listed error text must match, so another error is not hidden.
  result="UNEXPECTED $detail"
  if [ "$verdict" = "$expect" ]; then
    if [ "$verdict" = pass ] || [[ "$detail" == *"$expect_text"* ]]; then
      met=$((met + 1))
      result="ok $detail"
    else
      result="UNEXPECTED other error: $detail"
    fi
  elif [ "$expect" = pass ] && [ "$verdict" = error ] && [ -f "$faults" ]; then
    while IFS='|' read -r fault_case fault_text reason; do
      fault_case="$(trim "$fault_case")"
      fault_text="$(trim "$fault_text")"
      if [ "$fault_case" = "$name" ] && [[ "$detail" == *"$fault_text"* ]]; then
        known=$((known + 1))
        result="known miss, $(trim "$reason") ($detail)"
        break
      fi
    done < <(grep -v '^#' "$faults" | grep '|')
  fi
  printf '%-34s %-6s %-8s %12s %8s  %s\n' "$name" "$expect" "$verdict" "${states:--}" "$seconds" "$result"
done

# VERDICT
failed=$((total - met))
echo "model: $met of $total cases met their expectation, $failed failed ($known known misses on RTL faults, $((failed - known)) unexpected)"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
