# Top stage timing by mode

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set corner $::env(MODE_CORNER)
set mode $::env(MODE_NAME)

# One corner's views, register files and partition included. RVT is read for the hold swaps (make top-eco), and of the
# kit's two RVT SIMPLE FF views the 211120 file, as by the flow and sign-off.
foreach pattern [list *_LVT_${corner}_nldm_* *_SLVT_${corner}_nldm_* *_RVT_${corner}_nldm_*] {
  foreach path [lsort [glob $library/$pattern]] { if {![string match *_250407.* $path]} { read_liberty $path } }
}
read_liberty $library/fakeregfile_64x64.lib
read_liberty $::env(MODE_PARTITION_VIEW)

read_db $::env(MODE_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Route the stage database again for wire estimates when it comes from global routing.
if {$::env(MODE_GLOBAL_ROUTE)} {
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MAX_ROUTING_LAYER) M7
  set ::env(MIN_CLK_ROUTING_LAYER) M4
  source [file join [file dirname [info script]] fastroute.tcl]
  global_route -congestion_iterations 10 -allow_congestion
}

set ::clock_tree_built 1
read_sdc constraints/nse_top.$mode.sdc
set_propagated_clock [all_clocks]

# Read extracted parasitics for a routed database
if {[info exists ::env(MODE_SPEF)] && $::env(MODE_SPEF) ne ""} {
  read_spef $::env(MODE_SPEF)
} else {
  estimate_parasitics [expr {$::env(MODE_GLOBAL_ROUTE) ? "-global_routing" : "-placement"}]
}

# Sort the hold paths under 20 ps by the unit that they end in.
set groups {u_tap_* taps u_softbit_west/* {first soft-bit stage} u_drain_combiner/return_* {drain returns} * other}
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 20] {
  set slack [get_property $path slack]
  set name [get_full_name [get_property $path endpoint]]
  foreach {pattern group} $groups {
    if {[string match $pattern $name]} break
  }
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
  if {$slack < 0} { dict incr failing $group }
}
foreach {pattern group} $groups {
  if {![dict exists $worst $group]} {
    puts "mode report: $mode $corner, $group: no hold path under 20 ps"
    continue
  }
  puts [format "mode report: %s %s, %s: worst hold %.1f ps, %d endpoints under 0" $mode $corner $group \
    [dict get $worst $group] [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}]]
}

# the whole design, and the clock pins of the lockup latches
puts [format "mode report: %s %s, worst setup %.1f ps, worst hold %.1f ps" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set latch_slew 0
foreach pin [get_pins -quiet scan_lockup_*/CLK] {
  set latch_slew [expr {max($latch_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "mode report: %s %s, %d lockup latch clock pins, slowest slew %.1f ps" $mode $corner \
  [llength [get_pins -quiet scan_lockup_*/CLK]] $latch_slew]
puts [format "mode report: %s %s, %d slew violations" $mode $corner [sta::max_slew_violation_count]]
report_check_types -max_slew -digits 1
