// Reset control

module nse_reset_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic rst,
  output logic partition_rst,
  output logic cross_rst,
  output logic ring_rst,
  output logic ring_cross_rst
);

  logic core_reset_in_core;
  logic ring_reset_in_core;
  logic core_reset_in_ring;
  logic ring_reset_in_ring;

  logic core_reset;
  logic ring_reset_core;
  logic core_reset_ring;
  logic ring_reset;

  logic core_pipe;
  logic cross_pipe;
  logic ring_pipe;
  logic ring_cross_pipe;

  logic ring_cross_in_core;
  logic cross_reset;

  // synchronize both resets into both clocks
  nse_sync2 u_core_reset_sync_clk (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_reset_in_core)
  );

  nse_sync2 u_ring_reset_sync_clk (
    .clk (clk),
    .rst (1'b0),
    .d   (~ring_rst_n),
    .q   (ring_reset_in_core)
  );

  nse_sync2 u_core_reset_sync_ring (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_reset_in_ring)
  );

  nse_sync2 u_ring_reset_sync_ring (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (~ring_rst_n),
    .q   (ring_reset_in_ring)
  );

  // bypass the synchronizers in test mode
  assign core_reset = test_mode ? ~rst_n : core_reset_in_core;
  assign ring_reset_core = test_mode ? ~ring_rst_n : ring_reset_in_core;
  assign core_reset_ring = test_mode ? ~rst_n : core_reset_in_ring;
  assign ring_reset = test_mode ? ~ring_rst_n : ring_reset_in_ring;

  // Hold the clk side's crossing reset until the ring_clk side's request has
  // ended, as seen through a two-stage synchronizer. The ring side clears its
  // toggles up to 25 ns after a pin falls, and a clk side that had already
  // left reset took that clear as a send of the data held before the reset.
  nse_sync2 u_ring_cross_sync_clk (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_cross_pipe),
    .q   (ring_cross_in_core)
  );

  assign cross_reset = core_reset | ring_reset_core | (ring_cross_in_core & ~test_mode);

  // The partitions take their reset from the first stage and register it
  // themselves as their second, so the top logic and every partition leave
  // reset on the same clock edge.
  always_ff @(posedge clk) begin
    core_pipe <= core_reset;
    cross_pipe <= cross_reset;
    rst <= core_pipe;
    cross_rst <= cross_pipe;
  end

  assign partition_rst = core_pipe;

  // align the ring resets the same way
  always_ff @(posedge ring_clk) begin
    ring_pipe <= ring_reset;
    ring_cross_pipe <= ring_reset | core_reset_ring;
    ring_rst <= ring_pipe;
    ring_cross_rst <= ring_cross_pipe;
  end

endmodule
