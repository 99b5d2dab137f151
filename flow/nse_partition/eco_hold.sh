#!/bin/bash
# Routed hold rounds: eco_hold.sh IN.odb OUT.odb WORKDIR
# Each round extracts its input in a session of its own (eco_extract.tcl), then repairs hold and routes the changed nets
# in a second session (eco_hold.tcl). The rounds stop when the extracted result meets hold at SS, TT and FF, or after
# HOLD_ROUNDS rounds; the last round's database is the output either way, and sign-off judges it.
set -euo pipefail
in=$1
out=$2
work=$3
cores=${PARTITION_CORES:?}
rounds=${HOLD_ROUNDS:?}
mkdir -p "$work"
current=$in
for round in $(seq 1 "$rounds"); do
  ECO_ODB=$current ECO_SPEF=$work/round$round.spef \
    openroad -no_init -no_splash -exit -threads "$cores" flow/nse_partition/eco_extract.tcl > "$work/extract$round.log" 2>&1
  ECO_ODB=$current ECO_SPEF=$work/round$round.spef HOLD_ROUND=$round \
    ECO_CONGESTION=$work/congestion$round.rpt ECO_DRC=$work/drc$round.rpt ECO_OUT=$work/round$round.odb \
    openroad -no_init -no_splash -exit -threads "$cores" flow/nse_partition/eco_hold.tcl > "$work/hold$round.log" 2>&1
  grep -E '^hold:|VIOLATED' "$work/hold$round.log" || true
  slack=$(cat "$work/round$round.odb.slack")
  current=$work/round$round.odb
  if awk -v s="$slack" 'BEGIN { exit !(s >= 0) }'; then
    echo "hold: met after round $round ($slack ps)"
    break
  fi
  echo "hold: round $round leaves $slack ps"
done
cp "$current" "$out"
