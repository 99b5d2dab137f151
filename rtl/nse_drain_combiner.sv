// Drain combiner

module nse_drain_combiner
  import nse_pkg::*;
#(
  parameter int COUNT_SUM_BITS = 24,
  parameter int ENERGY_SUM_BITS = 29,
  parameter int ENERGY_SQUARE_SUM_BITS = 35,
  parameter int ERROR_SUM_BITS = 41,
  parameter int ERROR_ENERGY_SUM_BITS = 47,
  parameter int LAG_SUM_BITS = 42
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        drain_start,
  output logic                                        drain_valid,
  output logic [DRAIN_ADDR_BITS-1:0]                  drain_addr,
  input  logic [PARTITIONS-1:0][DRAIN_SUM_BITS-1:0]   drain_sum,
  input  logic [PARTITIONS-1:0][DRAIN_COUNT_BITS-1:0] drain_count,
  output logic                                        sums_ready,
  output logic [COUNT_SUM_BITS-1:0]                   count_sum,
  output logic [ENERGY_SUM_BITS-1:0]                  energy_sum,
  output logic [ENERGY_SQUARE_SUM_BITS-1:0]           energy_square_sum,
  output logic [ERROR_SUM_BITS-1:0]                   error_sum,
  output logic [ERROR_ENERGY_SUM_BITS-1:0]            error_energy_sum,
  output logic [LAGS:0][LAG_SUM_BITS-1:0]             lag_amplitude,
  output logic [LAGS:0][LAG_SUM_BITS-1:0]             lag_phase
);

  // A partition's bin sum stays below 2^37 and a snapshot below 2^36 in
  // magnitude, so only the low 42 bits of drain_sum are carried. The sums
  // travel as a 21-bit upper half and a lower half that keeps its carries,
  // so that no add is wider than 35 bits.
  localparam int HALF_BITS = 21;
  localparam int LOW1_BITS = HALF_BITS + 1;
  localparam int LOW2_BITS = HALF_BITS + 2;
  localparam int LOW3_BITS = HALF_BITS + 3;
  localparam int COUNT1_BITS = DRAIN_COUNT_BITS + 1;
  localparam int COUNT2_BITS = DRAIN_COUNT_BITS + 2;
  localparam int COUNT3_BITS = DRAIN_COUNT_BITS + 3;
  localparam int VALUE_BITS = 4;

  // products with k (0 to 6) and with E = 8 k + 6
  localparam int COUNT_SCALED_BITS = COUNT3_BITS + 3;
  localparam int COUNT_WEIGHTED_BITS = COUNT3_BITS + 6;
  localparam int SQUARE_SCALED_BITS = COUNT_WEIGHTED_BITS + 3;
  localparam int SQUARE_WEIGHTED_BITS = COUNT_WEIGHTED_BITS + 6;
  localparam int LOW_SCALED_BITS = LOW3_BITS + 3;
  localparam int LOW_WEIGHTED_BITS = LOW3_BITS + 6;
  localparam int HIGH_SCALED_BITS = HALF_BITS + 3;
  localparam int HIGH_WEIGHTED_BITS = HALF_BITS + 6;

  // accumulators over 27 patterns
  localparam int LOW_SUM_BITS = LOW3_BITS + 5;
  localparam int HIGH_SUM_BITS = HALF_BITS + 5;
  localparam int LOW_ENERGY_SUM_BITS = LOW_WEIGHTED_BITS + 5;
  localparam int HIGH_ENERGY_SUM_BITS = HIGH_WEIGHTED_BITS + 5;

  // tag stages, counted in cycles after the request at the partition port
  localparam int STAGE_LEVEL3 = DRAIN_LATENCY + 4;
  localparam int STAGE_WEIGHT = STAGE_LEVEL3 + 2;
  localparam int STAGE_SQUARE = STAGE_LEVEL3 + 4;
  localparam int TAG_STAGES = STAGE_SQUARE + 1;

  logic                  drain_clk;
  logic                  drain_active;

  logic                  requesting;
  logic                  issuing;
  logic [1:0]            ring_oldest;
  logic [1:0]            ring_middle;
  logic [1:0]            ring_newest;
  logic                  snapshot_phase;
  logic [VALUE_BITS-1:0] snapshot_index;
  logic                  last_request;

  logic [TAG_STAGES-1:0]                 tag_valid;
  logic [TAG_STAGES-1:0]                 tag_snapshot;
  logic [TAG_STAGES-1:0]                 tag_first;
  logic [TAG_STAGES-1:0]                 tag_last;
  logic [TAG_STAGES-1:0][VALUE_BITS-1:0] tag_value;

  logic [PARTITIONS-1:0][HALF_BITS-1:0]        return_low;
  logic [PARTITIONS-1:0][HALF_BITS-1:0]        return_high;
  logic [PARTITIONS-1:0][DRAIN_COUNT_BITS-1:0] return_count;
  logic [3:0][LOW1_BITS-1:0]                   low1;
  logic [3:0][HALF_BITS-1:0]                   high1;
  logic [3:0][COUNT1_BITS-1:0]                 count1;
  logic [1:0][LOW2_BITS-1:0]                   low2;
  logic [1:0][HALF_BITS-1:0]                   high2;
  logic [1:0][COUNT2_BITS-1:0]                 count2;
  logic [LOW3_BITS-1:0]                        low3;
  logic [HALF_BITS-1:0]                        high3;
  logic [COUNT3_BITS-1:0]                      count3;

  logic [LAG_SUM_BITS-1:0]         lag_value;
  logic [2:0]                      energy_index;
  logic [2:0]                      weight_index;
  logic                            pattern_level3;
  logic                            pattern_weight;
  logic                            pattern_square;

  logic [COUNT_SCALED_BITS-1:0]    count_scaled;
  logic [COUNT_SCALED_BITS-1:0]    count_six;
  logic [LOW_SCALED_BITS-1:0]      low_scaled;
  logic [LOW_SCALED_BITS-1:0]      low_six;
  logic [HIGH_SCALED_BITS-1:0]     high_scaled;
  logic [HIGH_SCALED_BITS-1:0]     high_six;
  logic [COUNT_WEIGHTED_BITS-1:0]  count_weighted;
  logic [LOW_WEIGHTED_BITS-1:0]    low_weighted;
  logic [HIGH_WEIGHTED_BITS-1:0]   high_weighted;
  logic [SQUARE_SCALED_BITS-1:0]   square_scaled;
  logic [SQUARE_SCALED_BITS-1:0]   square_six;
  logic [SQUARE_WEIGHTED_BITS-1:0] square_weighted;

  logic [LOW_SUM_BITS-1:0]         low_sum;
  logic [HIGH_SUM_BITS-1:0]        high_sum;
  logic [LOW_ENERGY_SUM_BITS-1:0]  low_energy_sum;
  logic [HIGH_ENERGY_SUM_BITS-1:0] high_energy_sum;

  // gate the datapath outside the drain
  always_ff @(posedge clk) begin
    if (rst)
      drain_active <= 1'b0;
    else if (drain_start)
      drain_active <= 1'b1;
    else if (tag_valid[STAGE_SQUARE] && tag_last[STAGE_SQUARE])
      drain_active <= 1'b0;
  end

  nse_clock_gate u_drain_clock_gate (
    .clk         (clk),
    .enable      (drain_active),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // step through the 27 used patterns, then the snapshots
  assign issuing = drain_start | requesting;
  assign last_request = snapshot_phase & (snapshot_index == VALUE_BITS'(SNAPSHOTS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      requesting <= 1'b0;
      ring_oldest <= '0;
      ring_middle <= '0;
      ring_newest <= '0;
      snapshot_phase <= 1'b0;
      snapshot_index <= '0;
    end else if (issuing) begin
      requesting <= ~last_request;
      if (snapshot_phase) begin
        snapshot_index <= last_request ? '0 : snapshot_index + 1'b1;
        snapshot_phase <= ~last_request;
      end else if (ring_newest != 2'd2) begin
        ring_newest <= ring_newest + 1'b1;
      end else begin
        ring_newest <= '0;
        if (ring_middle != 2'd2) begin
          ring_middle <= ring_middle + 1'b1;
        end else begin
          ring_middle <= '0;
          if (ring_oldest != 2'd2)
            ring_oldest <= ring_oldest + 1'b1;
          else begin
            ring_oldest <= '0;
            snapshot_phase <= 1'b1;
          end
        end
      end
    end
  end

  // drive the request ports
  always_ff @(posedge clk) begin
    if (rst)
      drain_valid <= 1'b0;
    else
      drain_valid <= issuing;
  end

  always_ff @(posedge clk) begin
    if (snapshot_phase)
      drain_addr <= DRAIN_ADDR_BITS'(64) + DRAIN_ADDR_BITS'(snapshot_index);
    else
      drain_addr <= {1'b0, ring_oldest, ring_middle, ring_newest};
  end

  // tag each request with its pattern energy or snapshot number
  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[TAG_STAGES-2:0], issuing};
  end

  always_ff @(posedge clk) begin
    tag_snapshot <= {tag_snapshot[TAG_STAGES-2:0], snapshot_phase};
    tag_first <= {tag_first[TAG_STAGES-2:0], drain_start};
    tag_last <= {tag_last[TAG_STAGES-2:0], last_request};
    tag_value[0] <= snapshot_phase ? snapshot_index : VALUE_BITS'(ring_oldest) + VALUE_BITS'(ring_middle) + VALUE_BITS'(ring_newest);
    for (int stage = 1; stage < TAG_STAGES; stage++)
      tag_value[stage] <= tag_value[stage-1];
  end

  // register the partition returns
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_return
    always_ff @(posedge drain_clk) begin
      return_low[part] <= drain_sum[part][HALF_BITS-1:0];
      return_high[part] <= drain_sum[part][2*HALF_BITS-1:HALF_BITS];
      return_count[part] <= drain_count[part];
    end
  end

  // add the eight partitions in three levels
  always_ff @(posedge drain_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      low1[pair] <= LOW1_BITS'(return_low[2*pair]) + LOW1_BITS'(return_low[2*pair+1]);
      high1[pair] <= return_high[2*pair] + return_high[2*pair+1];
      count1[pair] <= COUNT1_BITS'(return_count[2*pair]) + COUNT1_BITS'(return_count[2*pair+1]);
    end
    for (int pair = 0; pair < 2; pair++) begin
      low2[pair] <= LOW2_BITS'(low1[2*pair]) + LOW2_BITS'(low1[2*pair+1]);
      high2[pair] <= high1[2*pair] + high1[2*pair+1];
      count2[pair] <= COUNT2_BITS'(count1[2*pair]) + COUNT2_BITS'(count1[2*pair+1]);
    end
    low3 <= LOW3_BITS'(low2[0]) + LOW3_BITS'(low2[1]);
    high3 <= high2[0] + high2[1];
    count3 <= COUNT3_BITS'(count2[0]) + COUNT3_BITS'(count2[1]);
  end

  // collect the snapshots
  assign lag_value = {high3 + HALF_BITS'(low3[LOW3_BITS-1:HALF_BITS]), low3[HALF_BITS-1:0]};

  always_ff @(posedge drain_clk) begin
    if (tag_valid[STAGE_LEVEL3] && tag_snapshot[STAGE_LEVEL3]) begin
      for (int lag = 0; lag <= LAGS; lag++) begin
        if (tag_value[STAGE_LEVEL3] == VALUE_BITS'(2 * lag))
          lag_amplitude[lag] <= lag_value;
        if (tag_value[STAGE_LEVEL3] == VALUE_BITS'(2 * lag + 1))
          lag_phase[lag] <= lag_value;
      end
    end
  end

  // scale by k and by 6, since E = 8 k + 6
  assign pattern_level3 = tag_valid[STAGE_LEVEL3] & ~tag_snapshot[STAGE_LEVEL3];
  assign energy_index = tag_value[STAGE_LEVEL3][2:0];

  always_ff @(posedge drain_clk) begin
    count_scaled <= (energy_index[0] ? COUNT_SCALED_BITS'(count3) : '0)
                  + (energy_index[1] ? COUNT_SCALED_BITS'(count3) << 1 : '0)
                  + (energy_index[2] ? COUNT_SCALED_BITS'(count3) << 2 : '0);
    count_six <= (COUNT_SCALED_BITS'(count3) << 2) + (COUNT_SCALED_BITS'(count3) << 1);
    low_scaled <= (energy_index[0] ? LOW_SCALED_BITS'(low3) : '0)
                + (energy_index[1] ? LOW_SCALED_BITS'(low3) << 1 : '0)
                + (energy_index[2] ? LOW_SCALED_BITS'(low3) << 2 : '0);
    low_six <= (LOW_SCALED_BITS'(low3) << 2) + (LOW_SCALED_BITS'(low3) << 1);
    high_scaled <= (energy_index[0] ? HIGH_SCALED_BITS'(high3) : '0)
                 + (energy_index[1] ? HIGH_SCALED_BITS'(high3) << 1 : '0)
                 + (energy_index[2] ? HIGH_SCALED_BITS'(high3) << 2 : '0);
    high_six <= (HIGH_SCALED_BITS'(high3) << 2) + (HIGH_SCALED_BITS'(high3) << 1);
  end

  // weight by E
  always_ff @(posedge drain_clk) begin
    count_weighted <= COUNT_WEIGHTED_BITS'(count_six) + (COUNT_WEIGHTED_BITS'(count_scaled) << 3);
    low_weighted <= LOW_WEIGHTED_BITS'(low_six) + (LOW_WEIGHTED_BITS'(low_scaled) << 3);
    high_weighted <= HIGH_WEIGHTED_BITS'(high_six) + (HIGH_WEIGHTED_BITS'(high_scaled) << 3);
  end

  // weight the count by E a second time
  assign pattern_weight = tag_valid[STAGE_WEIGHT] & ~tag_snapshot[STAGE_WEIGHT];
  assign weight_index = tag_value[STAGE_WEIGHT][2:0];

  always_ff @(posedge drain_clk) begin
    square_scaled <= (weight_index[0] ? SQUARE_SCALED_BITS'(count_weighted) : '0)
                   + (weight_index[1] ? SQUARE_SCALED_BITS'(count_weighted) << 1 : '0)
                   + (weight_index[2] ? SQUARE_SCALED_BITS'(count_weighted) << 2 : '0);
    square_six <= (SQUARE_SCALED_BITS'(count_weighted) << 2) + (SQUARE_SCALED_BITS'(count_weighted) << 1);
    square_weighted <= SQUARE_WEIGHTED_BITS'(square_six) + (SQUARE_WEIGHTED_BITS'(square_scaled) << 3);
  end

  assign pattern_square = tag_valid[STAGE_SQUARE] & ~tag_snapshot[STAGE_SQUARE];

  // accumulate over the patterns, starting afresh at the first
  always_ff @(posedge drain_clk) begin
    if (pattern_level3) begin
      if (tag_first[STAGE_LEVEL3]) begin
        count_sum <= COUNT_SUM_BITS'(count3);
        low_sum <= LOW_SUM_BITS'(low3);
        high_sum <= HIGH_SUM_BITS'(high3);
      end else begin
        count_sum <= count_sum + COUNT_SUM_BITS'(count3);
        low_sum <= low_sum + LOW_SUM_BITS'(low3);
        high_sum <= high_sum + HIGH_SUM_BITS'(high3);
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (pattern_weight) begin
      if (tag_first[STAGE_WEIGHT]) begin
        energy_sum <= ENERGY_SUM_BITS'(count_weighted);
        low_energy_sum <= LOW_ENERGY_SUM_BITS'(low_weighted);
        high_energy_sum <= HIGH_ENERGY_SUM_BITS'(high_weighted);
      end else begin
        energy_sum <= energy_sum + ENERGY_SUM_BITS'(count_weighted);
        low_energy_sum <= low_energy_sum + LOW_ENERGY_SUM_BITS'(low_weighted);
        high_energy_sum <= high_energy_sum + HIGH_ENERGY_SUM_BITS'(high_weighted);
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (pattern_square) begin
      if (tag_first[STAGE_SQUARE])
        energy_square_sum <= ENERGY_SQUARE_SUM_BITS'(square_weighted);
      else
        energy_square_sum <= energy_square_sum + ENERGY_SQUARE_SUM_BITS'(square_weighted);
    end
  end

  // join the halves after the last request
  always_ff @(posedge drain_clk) begin
    if (tag_valid[STAGE_SQUARE] && tag_last[STAGE_SQUARE]) begin
      error_sum <= {(ERROR_SUM_BITS-HALF_BITS)'(high_sum) + (ERROR_SUM_BITS-HALF_BITS)'(low_sum[LOW_SUM_BITS-1:HALF_BITS]), low_sum[HALF_BITS-1:0]};
      error_energy_sum <= {(ERROR_ENERGY_SUM_BITS-HALF_BITS)'(high_energy_sum) + (ERROR_ENERGY_SUM_BITS-HALF_BITS)'(low_energy_sum[LOW_ENERGY_SUM_BITS-1:HALF_BITS]), low_energy_sum[HALF_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      sums_ready <= 1'b0;
    else
      sums_ready <= tag_valid[STAGE_SQUARE] & tag_last[STAGE_SQUARE];
  end

endmodule
