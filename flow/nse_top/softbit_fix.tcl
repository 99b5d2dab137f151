# Soft-bit stage hold

# Keep the stage flops where detailed placement put them, so later moves of the tree and repair steps leave each bit straight.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held 0
set offsets {}
foreach inst [$block getInsts] {
  if {![regexp {^u_softbit_\w+/out_(valid|data\\?\[(\d+)\\?\])} [$inst getName] -> field index]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  set port [expr {$field eq "valid" ? "softbit_in_valid" : "softbit_in_data\[$index\]"}]
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  lassign [$inst getLocation] x y
  lappend offsets [expr {abs($y - $pin_y)}]
  $inst setPlacementStatus FIRM
  incr held
}
set offsets [lsort -integer $offsets]
puts [format "softbit fix: %d stage flops held, %.2f um from their pin's height at most" $held [expr {double([lindex $offsets end]) / $dbu}]]
