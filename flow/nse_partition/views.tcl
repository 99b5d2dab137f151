# Partition timing view at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set corner $::env(VIEW_CORNER)

# read this corner's views only
# RVT too: the partition's hold round swaps cells to RVT (the kit holds its RVT SIMPLE FF views twice, under the
# names 211120 and 250407; the 211120 file is read, as by the flow and sign-off)
foreach pattern [list *_LVT_${corner}_nldm_* *_SLVT_${corner}_nldm_* *_RVT_${corner}_nldm_*] {
  foreach path [lsort [glob $library/$pattern]] { if {![string match *_250407.* $path]} { read_liberty $path } }
}
read_liberty $library/fakeregfile_64x64.lib

read_db $::env(VIEW_ODB)
source $platform/setRC.tcl

# extract the routed partition
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(VIEW_LIB)].spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# find the port that clocks a net, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Time the partition before asking for arrivals, because a pin property read before the timing graph exists crashes the session.
puts "views: $corner slack without port constraints"
report_worst_slack -max
report_worst_slack -min

# clock arrival at the registers, which the top's tree balances against
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match SDFH* [$master getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lappend arrivals($clock) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
foreach clock [lsort [array names arrivals]] {
  set values [lsort -real $arrivals($clock)]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "views: %s %s insertion %.1f ps mean, %.1f to %.1f ps over %d registers" $corner $clock $mean \
    [lindex $values 0] [lindex $values end] [llength $values]]
}

# write the model with this corner alone loaded
write_timing_model -library_name nse_partition_$corner -cell_name nse_partition $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
