# Top cells without a load

# List the cells whose outputs reach no pin. A cell whose output has no net at all is a dummy load of the tree builder
# (clkload*), which loads a branch on purpose, so it is not counted.
proc dead_cells {} {
  set block [ord::get_db_block]
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr outputs
      if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} { set loaded 1 }
    }
    if {$outputs && !$loaded} { lappend dead $inst }
  }
  return $dead
}

# Remove buffers, inverters and delay cells that drive nothing, until none is left, and return how many went.
proc remove_dead_cells {label} {
  set removed 0
  while {1} {
    set dead [lmap inst [dead_cells] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set inst
    }]
    if {![llength $dead]} break
    foreach inst $dead {
      if {$removed < 20} { puts "$label: no load on [$inst getName]" }
      incr removed
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} { odb::dbNet_destroy $net }
    }
  }
  return $removed
}

# Stop the flow if any cell is left without a load, so that every cell serves the function.
proc check_dead_cells {label} {
  set dead [dead_cells]
  if {[llength $dead]} {
    utl::error FLW 981 "$label: [llength $dead] cells drive no load, such as [join [lmap inst [lrange $dead 0 4] { $inst getName }] {, }]"
  }
  puts "$label: every cell drives a load"
}
