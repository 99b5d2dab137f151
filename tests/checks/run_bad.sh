#!/usr/bin/env bash
# Own checks against broken inputs
# usage: run_bad.sh scan|flat_timing|targets
set -uo pipefail
cd "$(dirname "$0")/../.."

check=$1
out=build/checks/bad/$check
rm -rf "$out"
mkdir -p "$out"

# The pending list must not excuse a miss that the broken input is meant to cause.
export CHECKS_PENDING=/dev/null
export CHECKS_RESULTS=$out/results.txt
export CHECKS_OUT=$out
export CHECKS_EXTRACT=${CHECKS_EXTRACT:-build/checks/extract}

passed=0
failed=0

# demand a failing verdict with a miss of the named item whose text matches a pattern
expect_miss() {
  local name=$1 key=$2 pattern=$3
  shift 3
  echo "run_bad: $name"
  : > "$CHECKS_RESULTS"
  "$@" > "$out/$name.log" 2>&1
  bash checks/verdict.sh "$name" "$CHECKS_RESULTS" "$key" > "$out/$name.verdict" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep "^$name: MISS $key " "$out/$name.verdict" | grep -q -- "$pattern"; then
    echo "  caught: $(grep -m1 "^$name: MISS $key " "$out/$name.verdict")"
    passed=$((passed + 1))
  else
    echo "  missed: verdict exit $status, no miss of $key matching '$pattern'"
    tail -n 20 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

case "$check" in
  scan)
    # one SI in the middle of partition chain 0 tied low
    expect_miss broken_link scan_partition_chain0 "no alignment" bash checks/scan_flush.sh partition break
    ;;
  flat_timing)
    # a top SPEF that does not exist, then one partition copy without its SPEF
    export FLAT_CORNERS=SS FLAT_MODES=func
    export CHECKS_OUT=$out/missing_spef
    expect_miss missing_spef flat_setup_func_ss "no result" bash checks/flat_timing.sh break_spef
    export CHECKS_OUT=$out/dropped_instance
    expect_miss dropped_instance flat_top_parasitics_func_ss "u_part_x3 [0-9]" bash checks/flat_timing.sh drop_instance
    ;;
  targets)
    # u_part_x1 moved 3 um east, so one channel is wider than 12 um
    expect_miss wide_channel targets_top_channels "to 1[2-9]\.[0-9]* um" bash checks/targets.sh wide_channel
    ;;
  *)
    echo "run_bad: unknown check $check"
    exit 2
    ;;
esac

echo "run_bad: $check, $passed caught, $failed missed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
