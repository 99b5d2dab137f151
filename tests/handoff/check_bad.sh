#!/usr/bin/env bash
# Hand-off checks against broken inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-python3}
good=${HANDOFF_OUT:-build/handoff}/base
out=${HANDOFF_OUT:-build/handoff}/bad
passed=0
failed=0

if [ ! -f "$good/manifest.json" ]; then
  echo "check_bad: $good/manifest.json is missing, run make handoff-base first"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# demand a nonzero exit and a line that names the fault
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "check_bad: $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$out/$name.log"; then
    echo "  caught: $(grep -m1 -- "$pattern" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "  missed: exit $status, no line matching '$pattern'"
    tail -n 20 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# link a copy of the good folder, file by file
linked() {
  local folder=$out/$1
  mkdir -p "$folder"
  for path in "$good"/*; do
    ln -s "$(realpath "$path")" "$folder/$(basename "$path")"
  done
  echo "$folder"
}

# one byte of the SS view changed
folder=$(linked tampered_view)
rm "$folder/nse_top_SS.lib"
sed '0,/nom_process/s/nom_process/nom_processs/' "$good/nse_top_SS.lib" > "$folder/nse_top_SS.lib"
expect_fail tampered_view "nse_top_SS.lib has sha256" "$python" scripts/handoff_manifest.py check "$folder"

# a listed netlist gone
folder=$(linked missing_file)
rm "$folder/nse_partition.v"
expect_fail missing_file "nse_partition.v is listed and missing" "$python" scripts/handoff_manifest.py check "$folder"

# a file that the manifest does not list
folder=$(linked unlisted_file)
echo "scratch" > "$folder/notes.txt"
expect_fail unlisted_file "notes.txt is in the folder and not in the manifest" \
  "$python" scripts/handoff_manifest.py check "$folder"

# The SS view relabelled as FF, with the manifest brought up to date, stands for a FF view written with the slow
# corner loaded as well.
folder=$(linked mixed_corner)
rm "$folder/nse_top_FF.lib" "$folder/manifest.json"
sed -e 's/nom_temperature *: *[0-9.]*;/nom_temperature : 0.0;/' -e 's/nom_voltage *: *[0-9.]*;/nom_voltage : 0.77;/' \
  -e 's/nse_top_SS/nse_top_FF/' "$good/nse_top_SS.lib" > "$folder/nse_top_FF.lib"
"$python" - "$good/manifest.json" "$folder" <<'PYTHON'
import hashlib, json, sys
manifest = json.load(open(sys.argv[1]))
for entry in manifest["files"]:
    if entry["name"] == "nse_top_FF.lib":
        entry["sha256"] = hashlib.sha256(open(sys.argv[2] + "/nse_top_FF.lib", "rb").read()).hexdigest()
json.dump(manifest, open(sys.argv[2] + "/manifest.json", "w"), indent=2)
PYTHON
expect_fail mixed_corner "clock-to-output does not fall from SS to FF" \
  "$python" scripts/handoff_manifest.py check "$folder"

# the SS view with the timing groups of one tap input taken out, as a cell without a Liberty view cuts them
folder=$(linked cut_input)
rm "$folder/nse_top_SS.lib"
"$python" - "$good/nse_top_SS.lib" "$folder/nse_top_SS.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r'    pin\("tap_data\[278\]"\) \{\n.*?\n    \}\n', text, re.S)
body = re.sub(r"      timing\(\) \{\n.*?\n      \}\n", "", pin.group(0), flags=re.S)
open(sys.argv[2], "w").write(text[:pin.start()] + body + text[pin.end():])
PYTHON
expect_fail cut_input "nse_top_SS.lib: 1 signal inputs lack setup or hold (tap_data 1 of 720" \
  "$python" scripts/handoff_views.py "$folder"

# shift constraints that cut hold between the two clocks
folder=$(linked shift_cut)
rm "$folder/nse_top.shift.sdc"
{ cat "$good/nse_top.shift.sdc"; echo "set_false_path -hold -from [get_clocks {clk}] -to [get_clocks {ring_clk}]"; } \
  > "$folder/nse_top.shift.sdc"
expect_fail shift_cut "nse_top.shift.sdc carries hold cut from clk to ring_clk" \
  "$python" scripts/handoff_views.py "$folder"

# folder of the database that the good run read, by the end of its path
input_folder() {
  "$python" -c "import json, os, sys; paths = [entry['path'] for entry in json.load(open(sys.argv[1]))['inputs']]; \
print(os.path.dirname([path for path in paths if path.endswith(sys.argv[2])][0]))" "$good/manifest.json" "$1"
}
top=$(input_folder nse_top/final.odb)
partition=$(input_folder nse_partition/final.gds)

# a top GDS whose partition cell is empty, as the flow writes it before the partition views exist
cat > "$out/unmerged.py" <<PYTHON
import klayout.db as db
layout = db.Layout()
layout.read("$good/nse_top.gds")
layout.cell("nse_partition").clear()
for cell in [cell for cell in layout.top_cells() if cell.name != "nse_top"]:
    layout.prune_cell(cell.cell_index(), -1)
layout.write("$out/unmerged.gds")
PYTHON
"$python" "$out/unmerged.py" > "$out/unmerged.log" 2>&1 || { cat "$out/unmerged.log"; exit 1; }
expect_fail unmerged_gds "cells of the partition GDS are not under nse_partition" \
  "$python" scripts/handoff_gds.py verify "$out/unmerged.gds" "$partition/final.gds"

# a partition abstract with one pin moved a track east, against the pins that the top was built with
sed '/^  PIN clk$/,/^  END clk$/s/RECT  51.696 119.1 51.72 119.34/RECT  51.84 119.1 51.864 119.34/' \
  "$partition/views/nse_partition.lef" > "$out/moved_pin.lef"
expect_fail moved_pin "FAIL in the top database, not in" \
  "$python" scripts/handoff_pins.py "$(dirname "$good")/logs/base/partition_pins.txt" "$out/moved_pin.lef"

# a views SDC with a driving cell on the clock port
sed 's/^create_clock -name clk .*/&\nset_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]/' \
  constraints/nse_top.views.sdc > "$out/driven.sdc"
expect_fail driven_clock "sets a driving cell" env HANDOFF_OUT="$out/run" HANDOFF_VIEW_SDC="$out/driven.sdc" \
  HANDOFF_TOP="$top" HANDOFF_PARTITION="$partition" HANDOFF_RUN=bad HANDOFF_TOP_RUN=bad HANDOFF_TOP_COMMIT=bad \
  HANDOFF_PARTITION_RUN=bad HANDOFF_PARTITION_COMMIT=bad bash scripts/handoff.sh bad

# a revision whose partition is not built
expect_fail missing_database "databases are not built" env HANDOFF_OUT="$out/run" HANDOFF_TOP="$top" \
  HANDOFF_PARTITION="$out/no_partition" bash scripts/handoff.sh bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
