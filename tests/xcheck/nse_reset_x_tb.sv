// Four-state reset check

`timescale 1ns/1ps

module nse_reset_x_tb;

  import nse_pkg::*;

  localparam int CHECK_CYCLES = 300;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tap_valid = 1'b0;
  logic [TAP_BITS-1:0] tap_data = '0;
  logic softbit_in_valid = 1'b0;
  logic [SOFTBIT_BITS-1:0] softbit_in_data = '0;
  logic softbit_out_valid;
  logic [SOFTBIT_BITS-1:0] softbit_out_data;
  logic window_done;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int failures = 0;

  nse_top dut (.*);

  always #0.4545 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // check one control output
  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10)
        $display("xcheck: %s is unknown at %0t ns", name, $time);
    end
  endtask

  initial begin
    $display("xcheck: resets asserted");
    repeat (40) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released, checking %0d cycles", CHECK_CYCLES);
    repeat (12) @(posedge clk);

    // keep the inputs moving while the outputs are checked
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      softbit_in_valid = cycle[0];
      softbit_in_data = {16{cycle}};
      tap_valid = cycle[1];
      expect_known("window_done", window_done);
      expect_known("softbit_out_valid", softbit_out_valid);
      expect_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1)
        for (int bit_index = 0; bit_index < 8; bit_index++)
          expect_known("ring_out_data", ring_out_data[bit_index]);
      if (softbit_out_valid === 1'b1)
        expect_known("softbit_out_data", ^softbit_out_data);
    end

    if (failures == 0)
      $display("xcheck: PASS, no control output unknown after reset");
    else
      $display("xcheck: FAIL, %0d unknown samples", failures);
    $finish;
  end

endmodule
