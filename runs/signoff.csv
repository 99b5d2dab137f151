name,figure,value
nse_partition,bench_fit_cycles,1024
nse_partition,bench_symbols_per_cycle,32
nse_partition,cell_area_um2,4659.01
nse_partition,core_area_um2,10051.6
nse_partition,die_area_um2,10272.3
nse_partition,excepted_endpoints,13
nse_partition,exceptions,8
nse_partition,hold_slack_ns,0.005469
nse_partition,max_delays_ns,0.9
nse_partition,period_ns,0.909
nse_partition,power_mw,59.8863
nse_partition,setup_slack_ns,0.009513
nse_partition,synth_cells,34181
nse_partition,timed_endpoints,13820
nse_partition,wire_length_um,199790
nse_partition_sat,bench_fit_cycles,1024
nse_partition_sat,bench_symbols_per_cycle,32
nse_partition_sat,cell_area_um2,4687.75
nse_partition_sat,core_area_um2,10051.6
nse_partition_sat,die_area_um2,10272.3
nse_partition_sat,eco_cells,223
nse_partition_sat,excepted_endpoints,38
nse_partition_sat,exceptions,8
nse_partition_sat,hold_slack_ns,0.00201
nse_partition_sat,max_delays_ns,0.9
nse_partition_sat,period_ns,0.909
nse_partition_sat,power_mw,59.9501
nse_partition_sat,setup_slack_ns,0.010571
nse_partition_sat,synth_cells,34468
nse_partition_sat,timed_endpoints,13984
nse_partition_sat,wire_length_um,202260
nse_top,bench_fit_cycles,1024
nse_top,bench_symbols_per_cycle,32
nse_top,cell_area_um2,5397.24
nse_top,core_area_um2,118057
nse_top,die_area_um2,121129
nse_top,excepted_endpoints,617
nse_top,exceptions,13
nse_top,hold_slack_ns,0.000492
nse_top,max_delays_ns,0.9
nse_top,period_ns,0.909
nse_top,power_mw,505.679
nse_top,setup_slack_ns,0.028157
nse_top,synth_cells,26588
nse_top,timed_endpoints,27892
nse_top,wire_length_um,638330
nse_top_sat,bench_fit_cycles,1024
nse_top_sat,bench_symbols_per_cycle,32
nse_top_sat,cell_area_um2,5397.24
nse_top_sat,core_area_um2,118057
nse_top_sat,die_area_um2,121129
nse_top_sat,excepted_endpoints,617
nse_top_sat,exceptions,13
nse_top_sat,hold_slack_ns,0.000492
nse_top_sat,max_delays_ns,0.9
nse_top_sat,period_ns,0.909
nse_top_sat,power_mw,506.19
nse_top_sat,setup_slack_ns,0.028157
nse_top_sat,synth_cells,26588
nse_top_sat,timed_endpoints,27892
nse_top_sat,wire_length_um,638330
