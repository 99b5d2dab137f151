# Placed partition report

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# slow corner views, register files included
foreach pattern {*_LVT_SS_nldm_* *_SLVT_SS_nldm_*} {
  foreach path [lsort [glob $library/$pattern]] { read_liberty $path }
}
read_liberty $library/fakeregfile_64x64.lib

read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# timing at SS
puts "report: setup and hold at SS, $::env(REPORT_SDC)"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay max -through [get_pins -hierarchical */rdata_out*] -digits 1

# cells, area and threshold voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "report: %d placed cells, %.1f um2, %d SLVT (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

# supply connectivity of every placed cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "report: $net grid check failed: $message"
  } else {
    puts "report: $net reaches every cell"
  }
}

# Route globally for the congestion figure only, on the partition's own layers.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M5
source $platform/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORT_CONGESTION) -verbose
