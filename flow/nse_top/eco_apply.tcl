# Routed top swaps applied

# Apply the swaps to the routed database as the router left it. A session that has extracted parasitics has lost the router's patches, so it never writes the database.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set swaps [open $::env(ECO_SWAPS)]
while {[gets $swaps line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 961 "eco: no instance $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
  puts "eco: $name is now $master"
}
close $swaps

global_connect
check_antennas
write_db $::env(ECO_OUT)
