#!/bin/bash
# Saturating revision patch, checked before routing: eco_sat_plan.sh BASE.odb SYNTH.odb PATCH WORKDIR
# Each patch is applied to a copy of the base (eco_sat_preview.tcl) and every endpoint is checked against the synthesis
# (eco_sat_patch.py in check mode). Endpoints that the check refutes are built from the synthesis in the next patch.
set -euo pipefail
base=$1
synth=$2
patch=$3
work=$4
mkdir -p "$work"
: > "$work/keep_out.txt"
for round in 1 2 3; do
  echo "eco-sat: patch round $round, $(wc -l < "$work/keep_out.txt") endpoints kept out of substitution"
  ECO_BASE_ODB=$base ECO_SYNTH_ODB=$synth ECO_PATCH=$patch.round$round ECO_SCRATCH=$work ECO_KEEP_OUT=$work/keep_out.txt \
    openroad -python -no_splash -exit flow/nse_partition/eco_sat_patch.py > "$work/patch$round.log" 2>&1
  grep -E '^eco-sat: (base|register|plan|keep|patch)' "$work/patch$round.log"
  ECO_ODB=$base ECO_PATCH=$patch.round$round ECO_OUT=$work/preview$round.odb \
    openroad -no_init -no_splash -exit flow/nse_partition/eco_sat_preview.tcl > "$work/preview$round.log" 2>&1
  if ECO_MODE=check ECO_BASE_ODB=$work/preview$round.odb ECO_SYNTH_ODB=$synth ECO_SCRATCH=$work \
      ECO_REFUTED=$work/refuted$round.txt \
      openroad -python -no_splash -exit flow/nse_partition/eco_sat_patch.py > "$work/check$round.log" 2>&1; then
    grep -E '^eco-sat: check' "$work/check$round.log"
    cp "$patch.round$round" "$patch"
    cp "$patch.round$round.json" "$patch.json"
    exit 0
  fi
  grep -E '^eco-sat: check' "$work/check$round.log" | grep -v '^eco-sat: check: refuted [^e]' || true
  if [ ! -s "$work/refuted$round.txt" ]; then
    echo "eco-sat: the check failed without naming an endpoint, see $work/check$round.log"
    exit 1
  fi
  sort -u "$work/keep_out.txt" "$work/refuted$round.txt" > "$work/keep_out.next"
  mv "$work/keep_out.next" "$work/keep_out.txt"
done
echo "eco-sat: no patch passed the endpoint check after three rounds"
exit 1
