// Top ring node and registers

module nse_top_regs
  import nse_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   ring_cross_rst,
  input  logic                   clk,
  input  logic                   cross_rst,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,
  output logic                   config_load,
  output logic                   config_enable,
  output logic [WINDOW_BITS-1:0] config_length,
  input  logic                   results_send,
  input  logic [31:0]            ase_floor,
  input  logic [31:0]            nli_amplitude,
  input  logic [31:0]            nli_phase,
  input  logic [31:0]            power_amplitude,
  input  logic [31:0]            power_phase,
  input  logic [31:0]            symbol_count,
  input  logic [31:0]            window_count,
  input  logic                   no_fit,
  input  logic                   results_valid
);

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOW_LENGTH = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_WINDOW_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_SYMBOL_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_ASE_FLOOR = 8'h06;
  localparam logic [7:0] ADDRESS_NLI_AMPLITUDE = 8'h07;
  localparam logic [7:0] ADDRESS_NLI_PHASE = 8'h08;
  localparam logic [7:0] ADDRESS_POWER_AMPLITUDE = 8'h09;
  localparam logic [7:0] ADDRESS_POWER_PHASE = 8'h0A;

  localparam int CONFIG_BITS = WINDOW_BITS + 1;
  localparam int RESULTS_BITS = 7 * 32 + 2;

  logic [7:0]              reg_addr;
  logic                    reg_known;
  logic                    reg_writable;
  logic [31:0]             reg_read_data;
  logic                    reg_write;
  logic [31:0]             reg_write_data;

  logic                    enable;
  logic [WINDOW_BITS-1:0]  window_length;
  logic                    config_send;
  logic [CONFIG_BITS-1:0]  config_held;

  logic                    results_load;
  logic [RESULTS_BITS-1:0] results_held;
  logic [31:0]             ring_ase_floor;
  logic [31:0]             ring_nli_amplitude;
  logic [31:0]             ring_nli_phase;
  logic [31:0]             ring_power_amplitude;
  logic [31:0]             ring_power_phase;
  logic [31:0]             ring_symbol_count;
  logic [31:0]             ring_window_count;
  logic                    ring_no_fit;
  logic                    ring_results_valid;

  nse_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_addr       (reg_addr),
    .reg_known      (reg_known),
    .reg_writable   (reg_writable),
    .reg_read_data  (reg_read_data),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data)
  );

  // decode the register address
  assign reg_known = (reg_addr <= ADDRESS_POWER_PHASE);
  assign reg_writable = (reg_addr == ADDRESS_CONTROL) | (reg_addr == ADDRESS_WINDOW_LENGTH);

  always_comb begin
    case (reg_addr)
      ADDRESS_ID:              reg_read_data = BLOCK_ID;
      ADDRESS_CONTROL:         reg_read_data = {31'd0, enable};
      ADDRESS_WINDOW_LENGTH:   reg_read_data = 32'(window_length);
      ADDRESS_STATUS:          reg_read_data = {30'd0, ring_results_valid, ring_no_fit};
      ADDRESS_WINDOW_COUNT:    reg_read_data = ring_window_count;
      ADDRESS_SYMBOL_COUNT:    reg_read_data = ring_symbol_count;
      ADDRESS_ASE_FLOOR:       reg_read_data = ring_ase_floor;
      ADDRESS_NLI_AMPLITUDE:   reg_read_data = ring_nli_amplitude;
      ADDRESS_NLI_PHASE:       reg_read_data = ring_nli_phase;
      ADDRESS_POWER_AMPLITUDE: reg_read_data = ring_power_amplitude;
      ADDRESS_POWER_PHASE:     reg_read_data = ring_power_phase;
      default:                 reg_read_data = '0;
    endcase
  end

  // write CONTROL and WINDOW_LENGTH, clamping the length
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enable <= 1'b0;
      window_length <= WINDOW_BITS'(WINDOW_MIN);
    end else if (reg_write) begin
      if (reg_addr == ADDRESS_CONTROL)
        enable <= reg_write_data[0];
      if (reg_addr == ADDRESS_WINDOW_LENGTH) begin
        if (reg_write_data < 32'(WINDOW_MIN))
          window_length <= WINDOW_BITS'(WINDOW_MIN);
        else if (reg_write_data > 32'(WINDOW_MAX))
          window_length <= WINDOW_BITS'(WINDOW_MAX);
        else
          window_length <= reg_write_data[WINDOW_BITS-1:0];
      end
    end
  end

  // send the configuration a cycle after the write, once it is in place
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      config_send <= 1'b0;
    else
      config_send <= reg_write;
  end

  nse_hold_crossing #(
    .WIDTH (CONFIG_BITS)
  ) u_config_crossing (
    .src_clk   (ring_clk),
    .src_rst   (ring_cross_rst),
    .src_send  (config_send),
    .src_data  ({window_length, enable}),
    .dst_clk   (clk),
    .dst_rst   (cross_rst),
    .dst_load  (config_load),
    .held_data (config_held)
  );

  assign config_enable = config_held[0];
  assign config_length = config_held[CONFIG_BITS-1:1];

  // bring the results of each window to the ring
  nse_hold_crossing #(
    .WIDTH (RESULTS_BITS)
  ) u_results_crossing (
    .src_clk   (clk),
    .src_rst   (cross_rst),
    .src_send  (results_send),
    .src_data  ({results_valid, no_fit, window_count, symbol_count, power_phase, power_amplitude, nli_phase, nli_amplitude, ase_floor}),
    .dst_clk   (ring_clk),
    .dst_rst   (ring_cross_rst),
    .dst_load  (results_load),
    .held_data (results_held)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_ase_floor <= '0;
      ring_nli_amplitude <= '0;
      ring_nli_phase <= '0;
      ring_power_amplitude <= '0;
      ring_power_phase <= '0;
      ring_symbol_count <= '0;
      ring_window_count <= '0;
      ring_no_fit <= 1'b0;
      ring_results_valid <= 1'b0;
    end else if (results_load) begin
      {ring_results_valid, ring_no_fit, ring_window_count, ring_symbol_count, ring_power_phase, ring_power_amplitude, ring_nli_phase, ring_nli_amplitude, ring_ase_floor} <= results_held;
    end
  end

endmodule
