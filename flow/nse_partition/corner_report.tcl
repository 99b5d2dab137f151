# Partition timing at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set corner $::env(REPORT_CORNER)

# read one corner's views, register files included
# RVT too: the partition's hold round swaps cells to RVT (the kit holds its RVT SIMPLE FF views twice, under the
# names 211120 and 250407; the 211120 file is read, as by the flow and sign-off)
foreach pattern [list *_LVT_${corner}_nldm_* *_SLVT_${corner}_nldm_* *_RVT_${corner}_nldm_*] {
  foreach path [lsort [glob $library/$pattern]] { if {![string match *_250407.* $path]} { read_liberty $path } }
}
read_liberty $library/fakeregfile_64x64.lib

read_db $::env(REPORT_ODB)
source $platform/setRC.tcl

# Extract a routed database once a corner, and estimate one that has no wires yet.
if {[info exists ::env(REPORT_SPEF)]} {
  if {$::env(REPORT_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(REPORT_SPEF)
  }
  read_spef $::env(REPORT_SPEF)
}

# Read the constraints with the tree built, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(REPORT_SPEF)]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

puts "report: setup and hold at $corner, $::env(REPORT_SDC)"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_clock_skew

# clock arrival at the bin engine flops, and how far ahead of them each register file is clocked
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^g_lane\\\[(\d)\\\]\.u_bin_engine/} $name -> lane]} {
    lappend arrivals($lane) [get_property [get_pins $name/CLK] arrival_max_rise]
  }
}
foreach lane [lsort [array names arrivals]] {
  set values [lsort -real $arrivals($lane)]
  set mean($lane) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "report: lane %d flops from %.1f to %.1f ps, %.1f ps on average" $lane [lindex $values 0] [lindex $values end] $mean($lane)]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regexp {^g_lane\\\[(\d)\\\]} $name -> lane
  set arrival [get_property [get_pins $name/wclk] arrival_max_rise]
  puts [format "report: %s/wclk at %.1f ps, %.1f ps before lane %d flops" $name $arrival [expr {$mean($lane) - $arrival}] $lane]
}

# count the hold buffers that repair left
set hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold }
}
puts "report: $hold hold buffers"
