// Lag correlator

module nse_lag_correlator
  import nse_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           clk_p3,
  input  logic                           clk_p4,
  input  logic                           valid_p4,
  input  logic                           window_end_p4,
  input  logic [PART_SYMBOLS-1:0][8:0]   radial,
  input  logic [PART_SYMBOLS-1:0][8:0]   tangential,
  output logic [LANES-1:0][15:0]         radial_square,
  output logic [LANES-1:0][15:0]         tangential_square,
  input  logic [BIN_ADDR_BITS-1:0]       snapshot_index,
  output logic [LAG_ACC_BITS-1:0]        snapshot
);

  localparam int LOW_BITS = 14;
  localparam int HIGH_BITS = 13;
  localparam int PRODUCT_BITS = 18;
  localparam int LAG_SUM_BITS = 20;

  logic [8:0]                          error [2][PART_SYMBOLS];
  logic signed [LOW_BITS-1:0]          product_low [2][LANES][LAGS+1];
  logic signed [HIGH_BITS-1:0]         product_high [2][LANES][LAGS+1];
  logic [15:0]                         square [2][LANES];
  logic signed [LAG_SUM_BITS-1:0]      lag_total [2][LAGS+1];
  logic signed [LAG_SUM_BITS-1:0]      lag_sum [2][LAGS+1];
  logic signed [LAG_ACC_BITS-1:0]      total [2][LAGS+1];
  logic signed [LAG_ACC_BITS-1:0]      lag_accumulator [2][LAGS+1];
  logic signed [LAG_ACC_BITS-1:0]      lag_snapshot [2][LAGS+1];
  logic                                clk_accumulate;
  logic                                clk_snapshot;

  // join the two halves of a product
  function automatic logic signed [PRODUCT_BITS-1:0] join_product(
    input logic signed [HIGH_BITS-1:0] high,
    input logic signed [LOW_BITS-1:0]  low
  );
    logic signed [PRODUCT_BITS-1:0] high_part;
    high_part = {high, 5'b0};
    return high_part + PRODUCT_BITS'(low);
  endfunction

  // multiply by the low five and high four bits of the earlier symbol
  function automatic logic signed [LOW_BITS-1:0] low_product(
    input logic signed [8:0] current,
    input logic [4:0]        earlier_low
  );
    return current * signed'({1'b0, earlier_low});
  endfunction

  function automatic logic signed [HIGH_BITS-1:0] high_product(
    input logic signed [8:0] current,
    input logic signed [3:0] earlier_high
  );
    return current * earlier_high;
  endfunction

  for (genvar position = 0; position < PART_SYMBOLS; position++) begin : g_error
    assign error[0][position] = radial[position];
    assign error[1][position] = tangential[position];
  end

  // form partial products in P3
  always_ff @(posedge clk_p3) begin
    for (int part = 0; part < 2; part++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int lag = 0; lag <= LAGS; lag++) begin
          product_low[part][lane][lag] <= low_product(error[part][HISTORY + lane], error[part][HISTORY + lane - lag][4:0]);
          product_high[part][lane][lag] <= high_product(error[part][HISTORY + lane], error[part][HISTORY + lane - lag][8:5]);
        end
      end
    end
  end

  // sum lanes in P4, keeping lane squares for the bin engines
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int lag = 0; lag <= LAGS; lag++) begin
        lag_total[part][lag] = '0;
        for (int lane = 0; lane < LANES; lane++)
          lag_total[part][lag] = lag_total[part][lag] + LAG_SUM_BITS'(join_product(product_high[part][lane][lag], product_low[part][lane][lag]));
      end
    end
  end

  always_ff @(posedge clk_p4) begin
    for (int part = 0; part < 2; part++) begin
      for (int lane = 0; lane < LANES; lane++)
        square[part][lane] <= 16'(join_product(product_high[part][lane][0], product_low[part][lane][0]));
      for (int lag = 0; lag <= LAGS; lag++)
        lag_sum[part][lag] <= lag_total[part][lag];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      radial_square[lane] = square[0][lane];
      tangential_square[lane] = square[1][lane];
    end
  end

  // accumulate in P5
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int lag = 0; lag <= LAGS; lag++)
        total[part][lag] = lag_accumulator[part][lag] + LAG_ACC_BITS'(lag_sum[part][lag]);
    end
  end

  // Run the accumulator clock in reset too, because its reset is synchronous.
  nse_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (valid_p4 | window_end_p4 | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulate)
  );

  always_ff @(posedge clk_accumulate) begin
    for (int part = 0; part < 2; part++) begin
      for (int lag = 0; lag <= LAGS; lag++) begin
        if (rst || window_end_p4)
          lag_accumulator[part][lag] <= '0;
        else
          lag_accumulator[part][lag] <= total[part][lag];
      end
    end
  end

  // Copy at window end. A window end without a symbol copies the
  // accumulator as it stands, because the P4 sums are stale then.
  nse_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (window_end_p4),
    .test_enable (scan_en),
    .gated_clk   (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    for (int part = 0; part < 2; part++) begin
      for (int lag = 0; lag <= LAGS; lag++)
        lag_snapshot[part][lag] <= valid_p4 ? total[part][lag] : lag_accumulator[part][lag];
    end
  end

  // select snapshot for the drain
  always_comb begin
    snapshot = '0;
    for (int lag = 0; lag <= LAGS; lag++) begin
      for (int part = 0; part < 2; part++) begin
        if (snapshot_index == BIN_ADDR_BITS'(2 * lag + part))
          snapshot = lag_snapshot[part][lag];
      end
    end
  end

endmodule
