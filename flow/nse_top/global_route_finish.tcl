# Top global route finish

# Remove the buffers that repair left without a load, route their nets again and write the guides anew, because the
# guides of the stage are written ahead of this hook.
source [file join [file dirname [info script]] dead_cells.tcl]
global_route -start_incremental
set removed [remove_dead_cells "global route finish"]
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route finish: $removed buffers and inverters without a load removed"
check_dead_cells "global route finish"
if {$removed} {
  write_guides $::env(RESULTS_DIR)/route.guide
}

# report the slew and timing after repair
puts "global route finish: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_check_types -max_slew -max_capacitance -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min

# Give the partitions their abstract back (global_route_start.tcl), so the database holds the abstract as written.
top_grt_restore
