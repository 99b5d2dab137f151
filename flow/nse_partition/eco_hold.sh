#!/bin/bash
# Hold by threshold-voltage swap: eco_hold.sh IN.odb OUT.odb WORKDIR
# The input is extracted in a session of its own (eco_extract.tcl), the RVT library is added to a copy of its database
# (eco_vt_library.tcl), and eco_vt.tcl swaps cells to their RVT twins on that extraction. A swap keeps every wire, so
# the extraction of the input stays that of the output, and sign-off judges the output.
set -euo pipefail
in=$1
out=$2
work=$3
cores=${PARTITION_CORES:?}
mkdir -p "$work"
ECO_ODB=$in ECO_SPEF=$work/routed.spef \
  openroad -no_init -no_splash -exit -threads "$cores" flow/nse_partition/eco_extract.tcl > "$work/extract.log" 2>&1
ECO_ODB=$in ECO_OUT=$work/library.odb \
  openroad -no_init -no_splash -exit flow/nse_partition/eco_vt_library.tcl > "$work/library.log" 2>&1
ECO_ODB=$work/library.odb ECO_SPEF=$work/routed.spef ECO_OUT=$work/swapped.odb ECO_SWAPS=$work/swaps.txt \
  openroad -no_init -no_splash -exit -threads "$cores" flow/nse_partition/eco_vt.tcl > "$work/vt.log" 2>&1
grep -E '^vt:|VIOLATED' "$work/vt.log" || true
cp "$work/swapped.odb" "$out"
