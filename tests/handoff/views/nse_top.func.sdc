# Cut-down nse_top constraints for the hand-off check tests, as write_sdc gives them
current_design nse_top
create_clock -name clk -period 909.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
create_clock -name ring_clk -period 5000.0000 [get_ports {ring_clk}]
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 20.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring/valid_q/CLK}] [get_ports {ring_in_valid}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring/valid_q/CLK}] [get_ports {ring_in_valid}]
set_input_delay 20.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_tap/valid_q/CLK}] [get_ports {tap_data[0]}]
set_input_delay 455.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_tap/valid_q/CLK}] [get_ports {tap_data[0]}]
set_input_delay 20.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_tap/valid_q/CLK}] [get_ports {tap_data[1]}]
set_input_delay 455.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_tap/valid_q/CLK}] [get_ports {tap_data[1]}]
set_input_delay 20.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_tap/valid_q/CLK}] [get_ports {tap_valid}]
set_input_delay 455.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_tap/valid_q/CLK}] [get_ports {tap_valid}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring/valid_q/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring/valid_q/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring/valid_q/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring/valid_q/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_tap/valid_q/CLK}] [get_ports {window_done}]
set_output_delay 365.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_tap/valid_q/CLK}] [get_ports {window_done}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {ring_clk}] 900.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {ring_clk}]\
    -to [get_clocks {clk}] 900.0000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [get_clocks {ring_clk}]
set_false_path -hold\
    -from [get_clocks {ring_clk}]\
    -to [get_clocks {clk}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]] 900.0000
set_false_path -hold\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]]
set_case_analysis 0 [get_ports {scan_en}]
