// Register file activity counters

// Every register file model counts its clock edges and enables here, so the
// testbench can check them without naming an instance inside dut.
package nse_regfile_activity;
  longint clock_edges = 0;
  longint read_enables = 0;
  longint write_enables = 0;
endpackage

module nse_regfile_monitor (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  // count read port edges and enables
  always @(posedge rclk) begin
    nse_regfile_activity::clock_edges++;
    if (ren_in === 1'b1)
      nse_regfile_activity::read_enables++;
  end

  // count write enables
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      nse_regfile_activity::write_enables++;
  end

endmodule

bind fakeregfile_64x64 nse_regfile_monitor u_activity (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);
