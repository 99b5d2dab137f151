#!/usr/bin/env bash
# Flat timing of the top with every partition copy
# usage: flat_timing.sh [break_spef|drop_instance]
set -uo pipefail
cd "$(dirname "$0")/.."
source checks/common.sh

mode_of_break=${1:-}
export CHECKS_NAME=flat_timing
export CHECKS_OUT=${CHECKS_OUT:-build/checks/flat}
export CHECKS_FIGURES=$CHECKS_OUT/figures.txt
threads=${CHECKS_THREADS:-2}
corners=${FLAT_CORNERS:-SS FF}
modes=${FLAT_MODES:-func shift}
extract=${CHECKS_EXTRACT:-build/checks/extract}
mkdir -p "$CHECKS_OUT"
rm -f "$CHECKS_FIGURES"

extract_level nse_partition "${CHECKS_PARTITION_ODB:-build/nse_partition/final.odb}" || exit 0

partition_spef=$extract/nse_partition.spef
top_spef=$extract/nse_top.spef
case "$mode_of_break" in
  break_spef)
    # a top SPEF that is not there
    top_spef=$CHECKS_OUT/missing.spef
    progress "reading $top_spef, which does not exist"
    ;;
  drop_instance)
    progress "leaving u_part_x3 without its SPEF"
    export FLAT_SKIP_INSTANCE=u_part_x3
    ;;
esac

# time one session, one corner and mode
session() {
  local level=$1 corner=$2 mode=$3
  local log=$CHECKS_OUT/${level}_${mode}_${corner,,}.log
  local start=$SECONDS
  FLAT_LEVEL=$level FLAT_CORNER=$corner FLAT_MODE=$mode \
    FLAT_PARTITION_NETLIST=$extract/nse_partition.v FLAT_PARTITION_SPEF=$partition_spef \
    FLAT_TOP_NETLIST=$extract/nse_top.v FLAT_TOP_SPEF=$top_spef \
    sta -no_init -no_splash -exit -threads "$threads" checks/flat_timing.tcl > "$log" 2>&1
  local status=$?
  grep "^flat_timing: " "$log"
  progress "$level $mode at $corner took $((SECONDS - start)) s, exit $status"
  [ "$status" -eq 0 ] || tail -n 5 "$log"
}

# The partition alone first, for its hold figures. Its results stand until its SPEF changes.
cache=$CHECKS_OUT/partition.cache
if [ -s "$cache/figures.txt" ] && [ "$cache/figures.txt" -nt "$partition_spef" ] && [ "$mode_of_break" = "" ] \
    && [ "$(cat "$cache/sessions")" = "$corners / $modes" ]; then
  progress "taking the partition's own results from $cache, which is newer than $partition_spef"
  cat "$cache/figures.txt" >> "$CHECKS_FIGURES"
  cat "$cache/results.txt" >> "$CHECKS_RESULTS"
  sed 's/^[A-Z]* /flat_timing: &/' "$cache/results.txt"
else
  results=$CHECKS_RESULTS
  mkdir -p "$cache"
  rm -f "$cache"/*
  for corner in $corners; do
    for mode in $modes; do
      CHECKS_RESULTS=$cache/results.txt session partition "$corner" "$mode"
    done
  done
  cp "$CHECKS_FIGURES" "$cache/figures.txt"
  echo "$corners / $modes" > "$cache/sessions"
  cat "$cache/results.txt" >> "$results"
fi

# the top sessions, FLAT_JOBS at a time
extract_level nse_top "${CHECKS_TOP_ODB:-build/nse_top/final.odb}" || exit 0
jobs=${FLAT_JOBS:-1}
running=0
for corner in $corners; do
  for mode in $modes; do
    hold=$(awk -v key="partition_hold_${mode}_${corner,,}" '$1 == key { print $2 }' "$CHECKS_FIGURES")
    FLAT_PARTITION_HOLD=$hold session top "$corner" "$mode" > "$CHECKS_OUT/top_${mode}_${corner,,}.progress" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait
cat "$CHECKS_OUT"/top_*.progress
exit 0
