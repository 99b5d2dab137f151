# nse_top derates and resets

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files and the hardened partitions by 10%. The register file Liberty has a typical view only, and the partition views carry its paths. Either lib cell is derated only once it is loaded, because the partition has no views before its layout.
foreach macro {fakeregfile_64x64 nse_partition} {
  set lib_cells [get_lib_cells -quiet */$macro]
  if {[llength $lib_cells]} {
    set_timing_derate -early 0.90 -cell_delay $lib_cells
    set_timing_derate -late 1.10 -cell_delay $lib_cells
  }
}

# asynchronous resets

# Bound rst_n and ring_rst_n to 900 ps instead of giving them a budget. Both are asynchronous and enter two-stage synchronizers in both clocks (or the test_mode bypass), so only the wire length needs a limit.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Drop hold on the two resets because their edges have no relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
