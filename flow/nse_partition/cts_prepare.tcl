# Clock tree preparation

# Drop the fences now that every cell is placed, so tree and hold buffers can sit beside the flops they serve. The legalizer leaves a legal cell where it is.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]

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
