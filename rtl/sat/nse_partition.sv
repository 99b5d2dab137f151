// Noise separator partition

module nse_partition
  import nse_pkg::*;
(
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst,
  input  logic                        cross_rst,
  input  logic                        ring_rst,
  input  logic                        ring_cross_rst,
  input  logic                        sym_valid,
  input  logic [PART_BITS-1:0]        sym_data,
  input  logic                        window_end,
  input  logic                        drain_valid,
  input  logic [DRAIN_ADDR_BITS-1:0]  drain_addr,
  output logic [DRAIN_SUM_BITS-1:0]   drain_sum,
  output logic [DRAIN_COUNT_BITS-1:0] drain_count,
  input  logic                        ring_in_valid,
  input  logic [7:0]                  ring_in_data,
  output logic                        ring_out_valid,
  output logic [7:0]                  ring_out_data,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out
);

  logic                                  clk_p1;
  logic                                  clk_p2;
  logic                                  clk_p3;
  logic                                  clk_p4;
  logic                                  clk_drain_capture;
  logic                                  clk_drain_output;

  logic                                  core_rst;
  logic                                  init_done;
  logic                                  init_done_previous;
  logic [LANES-1:0]                      lane_clear_done;

  logic                                  valid_p0;
  logic                                  valid_p1;
  logic                                  valid_p2;
  logic                                  valid_p3;
  logic                                  valid_p4;
  logic                                  window_end_p0;
  logic                                  window_end_p1;
  logic                                  window_end_p2;
  logic                                  window_end_p3;
  logic                                  window_end_p4;
  logic [PART_SYMBOLS-1:0][SYMBOL_BITS-1:0] symbol_p0;
  logic [PART_SYMBOLS-1:0][3:0]          decision_p0;

  logic [LANES-1:0][BIN_ADDR_BITS-1:0]   pattern_index_p1;
  logic [LANES-1:0][BIN_ADDR_BITS-1:0]   pattern_index_p2;
  logic [LANES-1:0][BIN_ADDR_BITS-1:0]   pattern_index_p3;
  logic [LANES-1:0][BIN_ADDR_BITS-1:0]   pattern_index_p4;
  logic [PART_SYMBOLS-1:0][8:0]          radial_p2;
  logic [PART_SYMBOLS-1:0][8:0]          tangential_p2;
  logic [LANES-1:0][15:0]                radial_square_p4;
  logic [LANES-1:0][15:0]                tangential_square_p4;

  logic                                  drain_valid_d1;
  logic [DRAIN_ADDR_BITS-1:0]            drain_addr_d1;
  logic                                  drain_valid_d2;
  logic                                  drain_snapshot_d2;
  logic [BIN_ADDR_BITS-1:0]              drain_index_d2;
  logic                                  drain_valid_d3;
  logic                                  drain_snapshot_d3;
  logic [LANES-1:0][63:0]                lane_entry_d2;
  logic [LAG_ACC_BITS-1:0]               snapshot_d2;
  logic [LAG_ACC_BITS-1:0]               snapshot_d3;
  logic [LANES-1:0][63:0]                lane_entry_d3;
  logic [LANES-1:0][SUM_BITS-1:0]        lane_bin_sum_d3;
  logic [LANES-1:0][COUNT_BITS-1:0]      lane_bin_count_d3;
  logic [DRAIN_SUM_BITS-1:0]             lane_sum_d3;
  logic [DRAIN_COUNT_BITS-1:0]           lane_count_d3;

  logic                                  window_end_b0;
  logic                                  window_end_b1;
  logic                                  window_end_b2;
  logic                                  window_end_b3;
  logic [LANES-1:0]                      lane_overflow;
  logic [LANES-1:0]                      overflow_flags;
  logic                                  clear_load;
  logic [LANES-1:0]                      clear_held;
  logic                                  ring_write;
  logic [31:0]                           ring_write_data;

  logic                                  status_send;
  logic                                  status_load;
  logic [LANES:0]                        status_held;
  logic                                  status_init_done;
  logic [LANES-1:0]                      status_flags;
  logic [7:0]                            ring_register_address;
  logic                                  ring_register_known;
  logic [31:0]                           ring_read_data;

  // count outer levels of a decision
  function automatic logic [1:0] ring_of(input logic [3:0] decision);
    return 2'(decision[1] == decision[0]) + 2'(decision[3] == decision[2]);
  endfunction

  // Register the core reset at the port, so that it reaches the clock gate enables
  // from a flop of this partition. The top drives rst one stage early to keep
  // every partition and the top leaving reset on the same clock edge.
  always_ff @(posedge clk) begin
    core_rst <= rst;
  end

  // pass scan through until the flow stitches chains
  assign scan_out = scan_in;

  // register inputs at P0, ignoring the tap until the clear ends
  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_p0 <= 1'b0;
      window_end_p0 <= 1'b0;
    end else begin
      valid_p0 <= sym_valid & init_done;
      window_end_p0 <= window_end & init_done;
    end
  end

  always_ff @(posedge clk) begin
    symbol_p0 <= sym_data;
  end

  // carry valid and window end
  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_p1 <= 1'b0;
      valid_p2 <= 1'b0;
      valid_p3 <= 1'b0;
      valid_p4 <= 1'b0;
      window_end_p1 <= 1'b0;
      window_end_p2 <= 1'b0;
      window_end_p3 <= 1'b0;
      window_end_p4 <= 1'b0;
    end else begin
      valid_p1 <= valid_p0;
      valid_p2 <= valid_p1;
      valid_p3 <= valid_p2;
      valid_p4 <= valid_p3;
      window_end_p1 <= window_end_p0;
      window_end_p2 <= window_end_p1;
      window_end_p3 <= window_end_p2;
      window_end_p4 <= window_end_p3;
    end
  end

  // gate stage clocks
  nse_clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (valid_p0),
    .test_enable (scan_en),
    .gated_clk   (clk_p1)
  );

  nse_clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (valid_p1),
    .test_enable (scan_en),
    .gated_clk   (clk_p2)
  );

  nse_clock_gate u_gate_p3 (
    .clk         (clk),
    .enable      (valid_p2),
    .test_enable (scan_en),
    .gated_clk   (clk_p3)
  );

  nse_clock_gate u_gate_p4 (
    .clk         (clk),
    .enable      (valid_p3),
    .test_enable (scan_en),
    .gated_clk   (clk_p4)
  );

  // rotate errors in P1 and P2
  for (genvar position = 0; position < PART_SYMBOLS; position++) begin : g_symbol
    nse_error_unit u_error_unit (
      .clk_p1     (clk_p1),
      .clk_p2     (clk_p2),
      .symbol     (symbol_p0[position]),
      .radial     (radial_p2[position]),
      .tangential (tangential_p2[position])
    );
  end

  // form pattern index from rings n-2, n-1, n
  for (genvar position = 0; position < PART_SYMBOLS; position++) begin : g_decision
    assign decision_p0[position] = symbol_p0[position][19:16];
  end

  always_ff @(posedge clk_p1) begin
    for (int lane = 0; lane < LANES; lane++)
      pattern_index_p1[lane] <= {ring_of(decision_p0[HISTORY + lane - 2]), ring_of(decision_p0[HISTORY + lane - 1]), ring_of(decision_p0[HISTORY + lane])};
  end

  always_ff @(posedge clk_p2) begin
    pattern_index_p2 <= pattern_index_p1;
  end

  always_ff @(posedge clk_p3) begin
    pattern_index_p3 <= pattern_index_p2;
  end

  always_ff @(posedge clk_p4) begin
    pattern_index_p4 <= pattern_index_p3;
  end

  // correlate lags in P3 to P5
  nse_lag_correlator u_lag_correlator (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .clk_p3            (clk_p3),
    .clk_p4            (clk_p4),
    .valid_p4          (valid_p4),
    .window_end_p4     (window_end_p4),
    .radial            (radial_p2),
    .tangential        (tangential_p2),
    .radial_square     (radial_square_p4),
    .tangential_square (tangential_square_p4),
    .snapshot_index    (drain_index_d2),
    .snapshot          (snapshot_d2)
  );

  // update bins, one engine per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nse_bin_engine u_bin_engine (
      .clk                  (clk),
      .rst                  (core_rst),
      .scan_en              (scan_en),
      .in_valid             (valid_p4),
      .in_window_end        (window_end_p4),
      .hold_release         (window_end_b2),
      .in_pattern_index     (pattern_index_p4[lane]),
      .in_radial_square     (radial_square_p4[lane]),
      .in_tangential_square (tangential_square_p4[lane]),
      .drain_read           (drain_valid_d1 & ~drain_addr_d1[6]),
      .drain_address        (drain_addr_d1[5:0]),
      .drain_entry          (lane_entry_d2[lane]),
      .clear_done           (lane_clear_done[lane]),
      .overflow             (lane_overflow[lane])
    );
  end

  assign init_done = &lane_clear_done;

  // register drain requests
  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_valid_d1 <= 1'b0;
      drain_valid_d2 <= 1'b0;
      drain_valid_d3 <= 1'b0;
    end else begin
      drain_valid_d1 <= drain_valid;
      drain_valid_d2 <= drain_valid_d1;
      drain_valid_d3 <= drain_valid_d2;
    end
  end

  always_ff @(posedge clk) begin
    drain_addr_d1 <= drain_addr;
    drain_snapshot_d2 <= drain_addr_d1[6];
    drain_index_d2 <= drain_addr_d1[5:0];
  end

  // capture idle banks in D2
  nse_clock_gate u_gate_drain_capture (
    .clk         (clk),
    .enable      (drain_valid_d2),
    .test_enable (scan_en),
    .gated_clk   (clk_drain_capture)
  );

  always_ff @(posedge clk_drain_capture) begin
    lane_entry_d3 <= lane_entry_d2;
    snapshot_d3 <= snapshot_d2;
    drain_snapshot_d3 <= drain_snapshot_d2;
  end

  // add lanes or pass snapshot in D3
  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
    assign lane_bin_sum_d3[lane] = lane_entry_d3[lane][SUM_BITS-1:0];
    assign lane_bin_count_d3[lane] = lane_entry_d3[lane][63:SUM_BITS];
  end

  always_comb begin
    lane_sum_d3 = '0;
    lane_count_d3 = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum_d3 = lane_sum_d3 + DRAIN_SUM_BITS'(lane_bin_sum_d3[lane]);
      lane_count_d3 = lane_count_d3 + DRAIN_COUNT_BITS'(lane_bin_count_d3[lane]);
    end
  end

  nse_clock_gate u_gate_drain_output (
    .clk         (clk),
    .enable      (drain_valid_d3),
    .test_enable (scan_en),
    .gated_clk   (clk_drain_output)
  );

  always_ff @(posedge clk_drain_output) begin
    if (drain_snapshot_d3) begin
      drain_sum <= DRAIN_SUM_BITS'(signed'(snapshot_d3));
      drain_count <= '0;
    end else begin
      drain_sum <= lane_sum_d3;
      drain_count <= lane_count_d3;
    end
  end

  // follow the window end past the bank write in B2
  always_ff @(posedge clk) begin
    if (core_rst) begin
      window_end_b0 <= 1'b0;
      window_end_b1 <= 1'b0;
      window_end_b2 <= 1'b0;
      window_end_b3 <= 1'b0;
    end else begin
      window_end_b0 <= window_end_p4;
      window_end_b1 <= window_end_b0;
      window_end_b2 <= window_end_b1;
      window_end_b3 <= window_end_b2;
    end
  end

  // A new overflow wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (core_rst)
      overflow_flags <= '0;
    else
      overflow_flags <= (overflow_flags & ~(clear_load ? clear_held : '0)) | lane_overflow;
  end

  // cross flag clears from the ring
  nse_hold_crossing #(
    .WIDTH  (LANES),
    .GATHER (1'b1)
  ) u_clear_crossing (
    .src_clk   (ring_clk),
    .src_rst   (ring_cross_rst),
    .src_send  (ring_write),
    .src_data  (ring_write_data[7:4]),
    .dst_clk   (clk),
    .dst_rst   (cross_rst),
    .dst_load  (clear_load),
    .held_data (clear_held)
  );

  // Send the status when the clear ends, and one cycle after the window's
  // last symbol has passed B2, so that the copy holds every overflow of it.
  always_ff @(posedge clk) begin
    if (core_rst)
      init_done_previous <= 1'b0;
    else
      init_done_previous <= init_done;
  end

  assign status_send = (init_done & ~init_done_previous) | window_end_b3;

  nse_hold_crossing #(
    .WIDTH (LANES + 1)
  ) u_status_crossing (
    .src_clk   (clk),
    .src_rst   (cross_rst),
    .src_send  (status_send),
    .src_data  ({overflow_flags, init_done}),
    .dst_clk   (ring_clk),
    .dst_rst   (ring_cross_rst),
    .dst_load  (status_load),
    .held_data (status_held)
  );

  // hold PART_STATUS on ring_clk
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_init_done <= 1'b0;
      status_flags <= '0;
    end else if (status_load) begin
      status_init_done <= status_held[0];
      status_flags <= status_held[LANES:1];
    end
  end

  assign ring_register_known = ring_register_address == 8'h00;
  assign ring_read_data = {24'd0, status_flags, 3'd0, status_init_done};

  nse_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_addr       (ring_register_address),
    .reg_known      (ring_register_known),
    .reg_writable   (1'b1),
    .reg_read_data  (ring_read_data),
    .reg_write      (ring_write),
    .reg_write_data (ring_write_data)
  );

endmodule
