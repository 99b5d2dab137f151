// Tap column register

module nse_tap_register
  import nse_pkg::*;
#(
  parameter int SYMBOLS = LANES
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           take,
  input  logic                           tap_valid,
  input  logic [SYMBOLS*SYMBOL_BITS-1:0] tap_data,
  output logic                           sym_valid,
  output logic [SYMBOLS*SYMBOL_BITS-1:0] sym_data
);

  // take the word only inside a running window
  always_ff @(posedge clk) begin
    if (rst)
      sym_valid <= 1'b0;
    else
      sym_valid <= tap_valid & take;
  end

  always_ff @(posedge clk) begin
    sym_data <= tap_data;
  end

endmodule
