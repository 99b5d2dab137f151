# Routed partition repair

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# SS, TT and FF views
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach path [lsort [glob $library/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib* $library/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $path
  }
  read_liberty -corner $corner $library/fakeregfile_64x64.lib
}

read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} { read_spef -corner $corner $::env(ECO_SPEF) }
set_dont_use $::env(ECO_DONT_USE)

proc eco_report {label} {
  puts "eco: $label"
  report_check_types -max_slew -max_capacitance -violators
  foreach corner {slow typical fast} {
    puts "eco: $label, $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
}
eco_report "routed"

# take out filler and decap so that new cells find room
remove_fillers

# note the cells as routed
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
# A functional change (the saturating revision) comes in here, so that its new paths are repaired too.
set ::eco_touched {}
if {[info exists ::env(ECO_PATCH_TCL)]} { source $::env(ECO_PATCH_TCL) }

# repair slew, setup and hold on the extracted wires
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "repaired, before placement"

# Legalize only what repair added or resized. The rest stays locked so that its wires stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  } elseif {[$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# count what changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    incr moved
    dict set changed $name $inst
  }
}
set added 0
foreach name [dict keys $changed] { if {![dict exists $masters $name]} { incr added } }
set removed 0
foreach name [dict keys $masters] { if {[$block findInst $name] eq "NULL"} { incr removed } }
puts "eco: $added cells added, [expr {[dict size $changed] - $added}] resized or moved ($moved moved), $removed removed"

# Take out every signal wire, so that the flow's route stage routes the repaired partition afresh. A detailed route
# over the old wires stopped with DRT-1231 (an SI pin without access point) in its second iteration.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "eco: $unrouted nets left for the route stage"

# set the reserve that the route stage reads from the database
set_global_routing_layer_adjustment M2-M5 $::env(ECO_LAYER_ADJUSTMENT)
write_db $::env(ECO_OUT)
