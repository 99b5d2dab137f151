#!/usr/bin/env bash
# Hand-off views of one revision
# usage: handoff.sh REVISION (base or sat), with the folders and provenance in HANDOFF_* variables
set -euo pipefail
cd "$(dirname "$0")/.."

revision=$1
top=${HANDOFF_TOP:?}
partition=${HANDOFF_PARTITION:?}
out=${HANDOFF_OUT:-build/handoff}/$revision
logs=${HANDOFF_OUT:-build/handoff}/logs/$revision
view_sdc=${HANDOFF_VIEW_SDC:-constraints/nse_top.views.sdc}
threads=${HANDOFF_THREADS:-1}
python=${PYTHON_EXE:-python3}
corners="SS TT FF"
modes="func shift"

stop() {
  echo "handoff: $revision: stopped, $1" >&2
  exit 1
}

# inputs
inputs="$top/final.odb $top/final.gds $top/final.v $partition/final.gds $partition/final.v \
  $partition/views/nse_partition.lef"
for corner in $corners; do
  inputs="$inputs $partition/views/nse_partition_$corner.lib $partition/views/nse_partition_$corner.spef"
done
missing=""
for path in $inputs; do
  [ -f "$path" ] || missing="$missing $path"
done
[ -z "$missing" ] || stop "the revision's databases are not built; missing:$missing"

# provenance of the databases and of this run
for name in HANDOFF_RUN HANDOFF_TOP_RUN HANDOFF_TOP_COMMIT HANDOFF_PARTITION_RUN HANDOFF_PARTITION_COMMIT; do
  [ -n "${!name:-}" ] || stop "$name is not set; name the run and commit of each database"
done
commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain)" ]; then
  commit="$commit+uncommitted"
fi

# A driving cell on the clock port would be counted into every arc of the views.
if grep -q '^[^#]*set_driving_cell' "$view_sdc"; then
  stop "$view_sdc sets a driving cell, which the views must not carry"
fi

rm -rf "$out" "$logs"
mkdir -p "$out" "$logs"
provenance=$logs/provenance.tsv
: > "$provenance"
made() { printf '%s\t%s\t%s\t%s\t%s\n' "$@" >> "$provenance"; }
for path in $top/final.odb $top/final.gds $top/final.v; do
  made input "$path" "$HANDOFF_TOP_RUN" "$HANDOFF_TOP_COMMIT" ""
done
for path in $partition/final.gds $partition/final.v $partition/views/*.lef $partition/views/*.lib; do
  made input "$path" "$HANDOFF_PARTITION_RUN" "$HANDOFF_PARTITION_COMMIT" ""
done
made input "$view_sdc" "$HANDOFF_RUN" "$commit" ""

# timed step with its log
step() {
  local name=$1
  shift
  echo "handoff: $revision: $name"
  local start=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1 || { tail -n 20 "$logs/$name.log"; stop "$name failed, see $logs/$name.log"; }
  grep -E '^(views|handoff gds|handoff pins):|^worst slack' "$logs/$name.log" || true
  echo "handoff: $revision: $name took $(( $(date +%s) - start )) s"
}

# Abstract, and the partition's pins in the top database, which the revision's partition must keep.
step lef env VIEW_ODB=$top/final.odb VIEW_LEF=$out/nse_top.lef VIEW_PINS=$logs/partition_pins.txt \
  openroad -no_init -no_splash -exit flow/nse_top/view_lef.tcl
made file nse_top.lef "$HANDOFF_RUN" "$commit" "write_abstract_lef of $top/final.odb"
step pins "$python" scripts/handoff_pins.py "$logs/partition_pins.txt" "$partition/views/nse_partition.lef"

# GDS with the partition merged
step gds "$python" scripts/handoff_gds.py merge "$top/final.gds" "$partition/final.gds" "$out/nse_top.gds"
made file nse_top.gds "$HANDOFF_RUN" "$commit" "$top/final.gds with $partition/final.gds merged"

# Liberty and parasitics, one session a corner
for corner in $corners; do
  step "view_$corner" env VIEW_CORNER=$corner VIEW_ODB=$top/final.odb VIEW_SDC=$view_sdc \
    VIEW_PARTITION_LIB=$partition/views/nse_partition_$corner.lib \
    VIEW_SPEF=$out/nse_top_$corner.spef VIEW_LIB=$out/nse_top_$corner.lib \
    openroad -no_init -no_splash -exit -threads "$threads" flow/nse_top/views.tcl
  "$python" flow/nse_partition/view_figures.py "$out/nse_top_$corner.lib" | tee -a "$logs/view_$corner.log"
  made file "nse_top_$corner.lib" "$HANDOFF_RUN" "$commit" "write_timing_model at $corner alone from $view_sdc"
  made file "nse_top_$corner.spef" "$HANDOFF_RUN" "$commit" "extract_parasitics of $top/final.odb in the $corner session"
done

# constraints of each mode
for mode in $modes; do
  step "sdc_$mode" env VIEW_ODB=$top/final.odb VIEW_PARTITION_LIB=$partition/views/nse_partition_@.lib \
    VIEW_SPEF=$out/nse_top_@.spef VIEW_MODE_SDC=constraints/nse_top.$mode.sdc VIEW_OUT=$out/nse_top.$mode.sdc \
    openroad -no_init -no_splash -exit -threads "$threads" flow/nse_top/view_sdc.tcl
  made file "nse_top.$mode.sdc" "$HANDOFF_RUN" "$commit" "write_sdc of constraints/nse_top.$mode.sdc at SS, TT and FF"
done

# netlists and the partition's parasitics as built
cp "$top/final.v" "$out/nse_top.v"
made file nse_top.v "$HANDOFF_TOP_RUN" "$HANDOFF_TOP_COMMIT" "$top/final.v"
cp "$partition/final.v" "$out/nse_partition.v"
made file nse_partition.v "$HANDOFF_PARTITION_RUN" "$HANDOFF_PARTITION_COMMIT" "$partition/final.v"
for corner in $corners; do
  cp "$partition/views/nse_partition_$corner.spef" "$out/nse_partition_$corner.spef"
  made file "nse_partition_$corner.spef" "$HANDOFF_PARTITION_RUN" "$HANDOFF_PARTITION_COMMIT" \
    "$partition/views/nse_partition_$corner.spef"
done

# manifest, then check it
"$python" scripts/handoff_manifest.py write "$out" "$provenance" "$revision" "$HANDOFF_RUN" "$commit"
"$python" scripts/handoff_manifest.py check "$out"
echo "handoff: $revision: done in $out"
