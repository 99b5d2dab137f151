# Netlist and parasitics of one level

set odb_path $::env(EXTRACT_ODB)
set netlist_path $::env(EXTRACT_NETLIST)
set spef_path $::env(EXTRACT_SPEF)

if {![file readable $odb_path]} {
  puts "extract: cannot read $odb_path"
  exit 1
}
read_db $odb_path
set block [ord::get_db_block]

# Refuse a database without wires, because its SPEF would hold pin capacitance only and the timing would pass on ideal wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
    break
  }
}
if {!$routed} {
  puts "extract: $odb_path has no routed wires"
  exit 1
}

# netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist_path
puts "extract: wrote $netlist_path"

# extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef_path
puts "extract: wrote $spef_path"
