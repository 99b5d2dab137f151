// Soft-bit bus stage

module nse_softbit_stage
  import nse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [SOFTBIT_BITS-1:0] in_data,
  output logic                    out_valid,
  output logic [SOFTBIT_BITS-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
