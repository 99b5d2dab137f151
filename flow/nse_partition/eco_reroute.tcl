# Route again the nets that a routed ECO round detoured

# A detailed route over the old wires (eco_hold.tcl) takes up untouched nets wherever it repairs a violation, and in the
# crowded lag correlator some came out up to 20 fF longer, with 460 ps of slew and -116 ps of setup at SS, while the
# round met hold (run partition-17). Here the wires of those nets (eco_detours.py, against the extraction before the
# round) and of every net that drives a pin over the slew limit are taken out and routed again from their guides,
# with no cell changed.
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
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
define_process_corner -ext_model_index 0 X

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO_LAYER_ADJUSTMENT)

proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow typical fast} { read_spef -corner $corner $spef }
}

proc eco_report {label} {
  puts "reroute: $label"
  report_check_types -max_slew -max_capacitance -violators
  foreach corner {slow typical fast} {
    puts "reroute: $label, $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
}


proc read_parasitics {spef} {
  foreach corner {slow typical fast} { read_spef -corner $corner $spef }
}
read_parasitics $::env(ECO_SPEF)
eco_report "routed"

# nets to route again: the list, and every net that drives a pin over the slew limit
set names {}
set f [open $::env(REROUTE_LIST)]
while {[gets $f line] >= 0} { if {[string trim $line] ne ""} { dict set names [string trim $line] 1 } }
close $f
with_output_to_variable text { report_check_types -max_slew -violators }
foreach line [split $text "\n"] {
  if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
  set net [get_nets -of_objects [get_pins $pin]]
  dict set names [get_full_name $net] 1
}
set rip {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { utl::error FLW 982 "reroute: no net $name in the database" }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  lappend rip $net
}
proc rip_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}


puts "reroute: wires of [rip_wires $rip] of [llength $rip] nets taken out"
detailed_route -output_drc $::env(ECO_DRC) -save_guide_updates -verbose 1
write_db $::env(ECO_OUT)
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF).after
read_parasitics $::env(ECO_SPEF).after
eco_report "rerouted"

# the worst hold slack over the three corners after routing, for the decision on a hold round
set worst [sta::worst_slack_cmd min]
puts "reroute: worst hold slack after routing [format %.2f [expr {$worst * 1e12}]] ps"
set out [open $::env(ECO_OUT).slack w]
puts $out [format %.4f [expr {$worst * 1e12}]]
close $out
