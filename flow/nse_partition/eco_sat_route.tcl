# Saturating revision routing on the routed partition

read_db $::env(ECO_HELD)
set block [ord::get_db_block]

# routing layers as the base flow
set_global_routing_layer_adjustment M2-M5 0.25
set_routing_layers -clock M4-M5 -signal M2-M5

set touched {}
set names [open $::env(ECO_TOUCHED)]
while {[gets $names name] >= 0} { dict set touched $name 1 }
close $names

# The held nets are special here, so the global router takes up only the touched nets.
global_route -start_incremental

# reroute the touched nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(ECO_SCRATCH)/congestion.rpt

detailed_route -output_drc $::env(ECO_SCRATCH)/route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# release the held nets, whose own wiring was never touched
set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
    $net clearSpecial
    incr released
  }
}
puts "eco-sat: $released held nets released"
check_antennas -report_file $::env(ECO_SCRATCH)/antennas.log

# fill as the base flow
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
