#!/usr/bin/env bash
# Floorplan check against bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=build/nse_partition/placed.odb
scratch=$(mktemp -d /tmp/check_floorplan.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
failed=0
passed=0

if [ ! -f "$placed" ]; then
  echo "check_floorplan_fails: $placed is missing, run make partition-place first"
  echo "0 passed, 1 failed"
  exit 1
fi

# run the check and demand a nonzero exit and one named miss
expect_miss() {
  local name=$1 pattern=$2
  shift 2
  echo "check_floorplan_fails: $name"
  env "$@" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$scratch/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "  caught: $(grep -m1 -- "$pattern" "$scratch/$name.log" | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "  missed: exit $status, no line matching '$pattern'"
    tail -n 20 "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# move lane 1 bank A three microns east in a copy of the layout
cat > "$scratch/move.tcl" <<TCL
read_db $placed
set inst [[ord::get_db_block] findInst {g_lane\\[1\\].u_bin_engine/u_bank_a/u_macro}]
lassign [\$inst getLocation] x y
\$inst setPlacementStatus PLACED
\$inst setLocation [expr {\$x + 3 * [[ord::get_db_block] getDbUnitsPerMicron]}] \$y
\$inst setPlacementStatus LOCKED
write_db $scratch/moved.odb
TCL
openroad -no_init -no_splash -exit "$scratch/move.tcl" > "$scratch/move.log" 2>&1 || { cat "$scratch/move.log"; exit 1; }
expect_miss moved_macro "FAIL  lane 1 has bank A above bank B" CHECK_ODB="$scratch/moved.odb"

# raise the routing ceiling to M6 in a copy of the settings
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M6/' flow/nse_partition/config.mk > "$scratch/config.mk"
expect_miss routing_m6 "FAIL  MAX_ROUTING_LAYER = M6" CHECK_CONFIG="$scratch/config.mk"

# take one cell's ground pin off its net in a copy of the layout
cat > "$scratch/unsupplied.tcl" <<TCL
read_db $placed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} continue
  set iterm [\$inst findITerm VSS]
  if {\$iterm ne "NULL"} {
    \$iterm disconnect
    break
  }
}
write_db $scratch/unsupplied.odb
TCL
openroad -no_init -no_splash -exit "$scratch/unsupplied.tcl" > "$scratch/unsupplied.log" 2>&1 || { cat "$scratch/unsupplied.log"; exit 1; }
expect_miss unsupplied_cell "FAIL  1 supply pins on no net" CHECK_ODB="$scratch/unsupplied.odb"

# move one signal pin beside a supply strap in a copy of the layout
cat > "$scratch/crowded.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set strap ""
foreach swire [[\$block findNet VDD] getSWires] {
  foreach box [\$swire getWires] {
    if {![\$box isVia] && [[\$box getTechLayer] getName] eq "M5"} { set strap \$box }
  }
}
set bterm [\$block findBTerm {drain_sum[2]}]
set pin [lindex [\$bterm getBPins] 0]
set box [lindex [\$pin getBoxes] 0]
set layer [\$box getTechLayer]
lassign [list [\$box yMin] [\$box yMax] [\$box getDX]] y0 y1 width
odb::dbBPin_destroy \$pin
set pin [odb::dbBPin_create \$bterm]
odb::dbBox_create \$pin \$layer [expr {[\$strap xMax] + 48}] \$y0 [expr {[\$strap xMax] + 48 + \$width}] \$y1
\$pin setPlacementStatus PLACED
write_db $scratch/crowded.odb
TCL
openroad -no_init -no_splash -exit "$scratch/crowded.tcl" > "$scratch/crowded.log" 2>&1 || { cat "$scratch/crowded.log"; exit 1; }
expect_miss crowded_pin "FAIL  1 signal pins within spacing" CHECK_ODB="$scratch/crowded.odb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
