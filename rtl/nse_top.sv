// Tubesnout-NSE top

module nse_top
  import nse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     tap_valid,
  input  logic [TAP_BITS-1:0]      tap_data,
  input  logic                     softbit_in_valid,
  input  logic [SOFTBIT_BITS-1:0]  softbit_in_data,
  output logic                     softbit_out_valid,
  output logic [SOFTBIT_BITS-1:0]  softbit_out_data,
  output logic                     window_done,
  input  logic                     ring_in_valid,
  input  logic [7:0]               ring_in_data,
  output logic                     ring_out_valid,
  output logic [7:0]               ring_out_data,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  localparam int POLARIZATION_BITS = TAP_SYMBOLS * SYMBOL_BITS;
  localparam int COLUMN_BITS = LANES * SYMBOL_BITS;
  localparam int COUNT_SUM_BITS = 24;
  localparam int ENERGY_SUM_BITS = 29;
  localparam int ENERGY_SQUARE_SUM_BITS = 35;
  localparam int ERROR_SUM_BITS = 41;
  localparam int ERROR_ENERGY_SUM_BITS = 47;
  localparam int LAG_SUM_BITS = 42;

  logic rst;
  logic partition_rst;
  logic cross_rst;
  logic ring_rst;
  logic ring_cross_rst;

  logic softbit_west_valid;
  logic [SOFTBIT_BITS-1:0] softbit_west_data;
  logic softbit_middle_valid;
  logic [SOFTBIT_BITS-1:0] softbit_middle_data;

  logic [POLARIZATION_BITS-1:0] tap_x;
  logic [POLARIZATION_BITS-1:0] tap_y;
  logic [POLARIZATION_BITS-1:0] word_x;
  logic [POLARIZATION_BITS-1:0] word_y;
  logic [PARTITIONS-1:0] sym_valid;

  logic take;
  logic window_end;
  logic [WINDOW_BITS-1:0] window_cycles;
  logic drain_start;
  logic config_load;
  logic config_enable;
  logic [WINDOW_BITS-1:0] config_length;

  logic drain_valid;
  logic [DRAIN_ADDR_BITS-1:0] drain_addr;
  logic [PARTITIONS-1:0][DRAIN_SUM_BITS-1:0] drain_sum;
  logic [PARTITIONS-1:0][DRAIN_COUNT_BITS-1:0] drain_count;
  logic sums_ready;
  logic [COUNT_SUM_BITS-1:0] count_sum;
  logic [ENERGY_SUM_BITS-1:0] energy_sum;
  logic [ENERGY_SQUARE_SUM_BITS-1:0] energy_square_sum;
  logic [ERROR_SUM_BITS-1:0] error_sum;
  logic [ERROR_ENERGY_SUM_BITS-1:0] error_energy_sum;
  logic [LAGS:0][LAG_SUM_BITS-1:0] lag_amplitude;
  logic [LAGS:0][LAG_SUM_BITS-1:0] lag_phase;

  logic [31:0] ase_floor;
  logic [31:0] nli_amplitude;
  logic [31:0] nli_phase;
  logic [31:0] power_amplitude;
  logic [31:0] power_phase;
  logic [31:0] symbol_count;
  logic [31:0] window_count;
  logic no_fit;
  logic results_valid;

  logic top_ring_valid;
  logic [7:0] top_ring_data;
  logic ring_x0_valid;
  logic [7:0] ring_x0_data;
  logic ring_x1_valid;
  logic [7:0] ring_x1_data;
  logic ring_x2_valid;
  logic [7:0] ring_x2_data;
  logic ring_x3_valid;
  logic [7:0] ring_x3_data;
  logic ring_y1_valid;
  logic [7:0] ring_y1_data;
  logic ring_y2_valid;
  logic [7:0] ring_y2_data;
  logic ring_y3_valid;
  logic [7:0] ring_y3_data;

  // resets
  nse_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .rst            (rst),
    .partition_rst  (partition_rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst)
  );

  // soft-bit bus, west to east
  nse_softbit_stage u_softbit_west (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (softbit_in_valid),
    .in_data   (softbit_in_data),
    .out_valid (softbit_west_valid),
    .out_data  (softbit_west_data)
  );

  nse_softbit_stage u_softbit_middle (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (softbit_west_valid),
    .in_data   (softbit_west_data),
    .out_valid (softbit_middle_valid),
    .out_data  (softbit_middle_data)
  );

  nse_softbit_stage u_softbit_east (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (softbit_middle_valid),
    .in_data   (softbit_middle_data),
    .out_valid (softbit_out_valid),
    .out_data  (softbit_out_data)
  );

  // tap registers, one above each partition column
  // Column 0 also holds the history, and every later column takes its history
  // from the current symbols of its west neighbour in the registered word.
  assign tap_x = tap_data[0 +: POLARIZATION_BITS];
  assign tap_y = tap_data[POLARIZATION_BITS +: POLARIZATION_BITS];

  nse_tap_register #(
    .SYMBOLS (PART_SYMBOLS)
  ) u_tap_x0 (
    .clk       (clk),
    .rst       (rst),
    .take      (take),
    .tap_valid (tap_valid),
    .tap_data  (tap_x[0 +: PART_BITS]),
    .sym_valid (sym_valid[0]),
    .sym_data  (word_x[0 +: PART_BITS])
  );

  nse_tap_register #(
    .SYMBOLS (LANES)
  ) u_tap_x1 (
    .clk       (clk),
    .rst       (rst),
    .take      (take),
    .tap_valid (tap_valid),
    .tap_data  (tap_x[PART_BITS +: COLUMN_BITS]),
    .sym_valid (sym_valid[1]),
    .sym_data  (word_x[PART_BITS +: COLUMN_BITS])
  );

  nse_tap_register #(
    .SYMBOLS (LANES)
  ) u_tap_x2 (
    .clk       (clk),
    .rst       (rst),
    .take      (take),
    .tap_valid (tap_valid),
    .tap_data  (tap_x[PART_BITS + 1 * COLUMN_BITS +: COLUMN_BITS]),
    .sym_valid (sym_valid[2]),
    .sym_data  (word_x[PART_BITS + 1 * COLUMN_BITS +: COLUMN_BITS])
  );

  nse_tap_register #(
    .SYMBOLS (LANES)
  ) u_tap_x3 (
    .clk       (clk),
    .rst       (rst),
    .take      (take),
    .tap_valid (tap_valid),
    .tap_data  (tap_x[PART_BITS + 2 * COLUMN_BITS +: COLUMN_BITS]),
    .sym_valid (sym_valid[3]),
    .sym_data  (word_x[PART_BITS + 2 * COLUMN_BITS +: COLUMN_BITS])
  );

  nse_tap_register #(
    .SYMBOLS (PART_SYMBOLS)
  ) u_tap_y0 (
    .clk       (clk),
    .rst       (rst),
    .take      (take),
    .tap_valid (tap_valid),
    .tap_data  (tap_y[0 +: PART_BITS]),
    .sym_valid (sym_valid[4]),
    .sym_data  (word_y[0 +: PART_BITS])
  );

  nse_tap_register #(
    .SYMBOLS (LANES)
  ) u_tap_y1 (
    .clk       (clk),
    .rst       (rst),
    .take      (take),
    .tap_valid (tap_valid),
    .tap_data  (tap_y[PART_BITS +: COLUMN_BITS]),
    .sym_valid (sym_valid[5]),
    .sym_data  (word_y[PART_BITS +: COLUMN_BITS])
  );

  nse_tap_register #(
    .SYMBOLS (LANES)
  ) u_tap_y2 (
    .clk       (clk),
    .rst       (rst),
    .take      (take),
    .tap_valid (tap_valid),
    .tap_data  (tap_y[PART_BITS + 1 * COLUMN_BITS +: COLUMN_BITS]),
    .sym_valid (sym_valid[6]),
    .sym_data  (word_y[PART_BITS + 1 * COLUMN_BITS +: COLUMN_BITS])
  );

  nse_tap_register #(
    .SYMBOLS (LANES)
  ) u_tap_y3 (
    .clk       (clk),
    .rst       (rst),
    .take      (take),
    .tap_valid (tap_valid),
    .tap_data  (tap_y[PART_BITS + 2 * COLUMN_BITS +: COLUMN_BITS]),
    .sym_valid (sym_valid[7]),
    .sym_data  (word_y[PART_BITS + 2 * COLUMN_BITS +: COLUMN_BITS])
  );

  // windows
  nse_window_ctrl u_window_ctrl (
    .clk           (clk),
    .rst           (rst),
    .config_load   (config_load),
    .config_enable (config_enable),
    .config_length (config_length),
    .tap_valid     (tap_valid),
    .take          (take),
    .window_end    (window_end),
    .window_cycles (window_cycles),
    .drain_start   (drain_start)
  );

  // drain and combine the partitions
  nse_drain_combiner #(
    .COUNT_SUM_BITS         (COUNT_SUM_BITS),
    .ENERGY_SUM_BITS        (ENERGY_SUM_BITS),
    .ENERGY_SQUARE_SUM_BITS (ENERGY_SQUARE_SUM_BITS),
    .ERROR_SUM_BITS         (ERROR_SUM_BITS),
    .ERROR_ENERGY_SUM_BITS  (ERROR_ENERGY_SUM_BITS),
    .LAG_SUM_BITS           (LAG_SUM_BITS)
  ) u_drain_combiner (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .drain_start       (drain_start),
    .drain_valid       (drain_valid),
    .drain_addr        (drain_addr),
    .drain_sum         (drain_sum),
    .drain_count       (drain_count),
    .sums_ready        (sums_ready),
    .count_sum         (count_sum),
    .energy_sum        (energy_sum),
    .energy_square_sum (energy_square_sum),
    .error_sum         (error_sum),
    .error_energy_sum  (error_energy_sum),
    .lag_amplitude     (lag_amplitude),
    .lag_phase         (lag_phase)
  );

  // fit and results
  nse_fit_engine #(
    .COUNT_SUM_BITS         (COUNT_SUM_BITS),
    .ENERGY_SUM_BITS        (ENERGY_SUM_BITS),
    .ENERGY_SQUARE_SUM_BITS (ENERGY_SQUARE_SUM_BITS),
    .ERROR_SUM_BITS         (ERROR_SUM_BITS),
    .ERROR_ENERGY_SUM_BITS  (ERROR_ENERGY_SUM_BITS),
    .LAG_SUM_BITS           (LAG_SUM_BITS)
  ) u_fit_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .window_end        (window_end),
    .window_cycles     (window_cycles),
    .sums_ready        (sums_ready),
    .count_sum         (count_sum),
    .energy_sum        (energy_sum),
    .energy_square_sum (energy_square_sum),
    .error_sum         (error_sum),
    .error_energy_sum  (error_energy_sum),
    .lag_amplitude     (lag_amplitude),
    .lag_phase         (lag_phase),
    .window_done       (window_done),
    .ase_floor         (ase_floor),
    .nli_amplitude     (nli_amplitude),
    .nli_phase         (nli_phase),
    .power_amplitude   (power_amplitude),
    .power_phase       (power_phase),
    .symbol_count      (symbol_count),
    .window_count      (window_count),
    .no_fit            (no_fit),
    .results_valid     (results_valid)
  );

  // top ring node, registers and crossings
  nse_top_regs u_top_regs (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_cross_rst  (ring_cross_rst),
    .clk             (clk),
    .cross_rst       (cross_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (top_ring_valid),
    .ring_out_data   (top_ring_data),
    .config_load     (config_load),
    .config_enable   (config_enable),
    .config_length   (config_length),
    .results_send    (window_done),
    .ase_floor       (ase_floor),
    .nli_amplitude   (nli_amplitude),
    .nli_phase       (nli_phase),
    .power_amplitude (power_amplitude),
    .power_phase     (power_phase),
    .symbol_count    (symbol_count),
    .window_count    (window_count),
    .no_fit          (no_fit),
    .results_valid   (results_valid)
  );

  // partitions, south row X and north row Y, west to east

  nse_partition u_part_x0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (partition_rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst),
    .sym_valid      (sym_valid[0]),
    .sym_data       (word_x[0 +: PART_BITS]),
    .window_end     (window_end),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_sum      (drain_sum[0]),
    .drain_count    (drain_count[0]),
    .ring_in_valid  (top_ring_valid),
    .ring_in_data   (top_ring_data),
    .ring_out_valid (ring_x0_valid),
    .ring_out_data  (ring_x0_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  nse_partition u_part_x1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (partition_rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst),
    .sym_valid      (sym_valid[1]),
    .sym_data       (word_x[COLUMN_BITS +: PART_BITS]),
    .window_end     (window_end),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_sum      (drain_sum[1]),
    .drain_count    (drain_count[1]),
    .ring_in_valid  (ring_x0_valid),
    .ring_in_data   (ring_x0_data),
    .ring_out_valid (ring_x1_valid),
    .ring_out_data  (ring_x1_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  nse_partition u_part_x2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (partition_rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst),
    .sym_valid      (sym_valid[2]),
    .sym_data       (word_x[2 * COLUMN_BITS +: PART_BITS]),
    .window_end     (window_end),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_sum      (drain_sum[2]),
    .drain_count    (drain_count[2]),
    .ring_in_valid  (ring_x1_valid),
    .ring_in_data   (ring_x1_data),
    .ring_out_valid (ring_x2_valid),
    .ring_out_data  (ring_x2_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  nse_partition u_part_x3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (partition_rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst),
    .sym_valid      (sym_valid[3]),
    .sym_data       (word_x[3 * COLUMN_BITS +: PART_BITS]),
    .window_end     (window_end),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_sum      (drain_sum[3]),
    .drain_count    (drain_count[3]),
    .ring_in_valid  (ring_x2_valid),
    .ring_in_data   (ring_x2_data),
    .ring_out_valid (ring_x3_valid),
    .ring_out_data  (ring_x3_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  nse_partition u_part_y0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (partition_rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst),
    .sym_valid      (sym_valid[4]),
    .sym_data       (word_y[0 +: PART_BITS]),
    .window_end     (window_end),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_sum      (drain_sum[4]),
    .drain_count    (drain_count[4]),
    .ring_in_valid  (ring_y1_valid),
    .ring_in_data   (ring_y1_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  nse_partition u_part_y1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (partition_rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst),
    .sym_valid      (sym_valid[5]),
    .sym_data       (word_y[COLUMN_BITS +: PART_BITS]),
    .window_end     (window_end),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_sum      (drain_sum[5]),
    .drain_count    (drain_count[5]),
    .ring_in_valid  (ring_y2_valid),
    .ring_in_data   (ring_y2_data),
    .ring_out_valid (ring_y1_valid),
    .ring_out_data  (ring_y1_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  nse_partition u_part_y2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (partition_rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst),
    .sym_valid      (sym_valid[6]),
    .sym_data       (word_y[2 * COLUMN_BITS +: PART_BITS]),
    .window_end     (window_end),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_sum      (drain_sum[6]),
    .drain_count    (drain_count[6]),
    .ring_in_valid  (ring_y3_valid),
    .ring_in_data   (ring_y3_data),
    .ring_out_valid (ring_y2_valid),
    .ring_out_data  (ring_y2_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  nse_partition u_part_y3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (partition_rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst),
    .sym_valid      (sym_valid[7]),
    .sym_data       (word_y[3 * COLUMN_BITS +: PART_BITS]),
    .window_end     (window_end),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_sum      (drain_sum[7]),
    .drain_count    (drain_count[7]),
    .ring_in_valid  (ring_x3_valid),
    .ring_in_data   (ring_x3_data),
    .ring_out_valid (ring_y3_valid),
    .ring_out_data  (ring_y3_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

endmodule
