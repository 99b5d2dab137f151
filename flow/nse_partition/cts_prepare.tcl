# Clock tree preparation

# Drop the fences now that every cell is placed, so tree and hold buffers can sit beside the flops they serve. The legalizer leaves a legal cell where it is.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Gather the clock gates of the register groups at the clock entry, a block of eight columns just inside the north edge
# under the clk pin, so that the tree reaches every gate in the same few stages and each gated subtree starts at one
# point. Where the placer left them, beside their registers, the builder gave the gates a tree of their own and a
# second tree behind each, which spread the registers' arrivals from 251 to 373 ps (run partition-08). The register
# files' bank gates stay: the finish hook moves each beside its register file.
set clk_box [[$block findBTerm clk] getBBox]
set entry_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set entry_y [[$block getCoreArea] yMax]
set site_pitch [expr {round(1.2 * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match *u_gate_bank_* [$inst getName]]} continue
  set column [expr {$gates % 8 - 4}]
  set row [expr {$gates / 8 + 2}]
  $inst setLocation [expr {$entry_x + $column * $site_pitch}] [expr {$entry_y - $row * $row_height}]
  $inst setPlacementStatus PLACED
  incr gates
}
puts "cts prepare: $gates clock gates moved to the clock entry"

# legalize the stitch cells
detailed_placement
check_placement -verbose

# Take the register file clock pins off their bank clock gates, because the tree builder would give them a macro tree of their own. The finish hook puts them back behind their gates with a buffer of their own, and moves each gate onto an early tap of the register tree.
set ::partition_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend ::partition_macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts prepare: [llength $::partition_macro_clocks] register file clock pins taken off the tree"

# Estimate clock wires on M5, which has less than half the resistance per um that the platform assumes.
set_wire_rc -clock -layer M5
