// Sequential multiplier

module nse_multiplier #(
  parameter int MULTIPLICAND_BITS = 47,
  parameter int MULTIPLIER_BITS = 35,
  parameter int PRODUCT_BITS = MULTIPLICAND_BITS + MULTIPLIER_BITS
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         start,
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]   multiplier,
  output logic                         done,
  output logic [PRODUCT_BITS-1:0]      product
);

  localparam int COUNT_BITS = $clog2(MULTIPLIER_BITS + 1);

  logic [COUNT_BITS-1:0]        count;
  logic [MULTIPLICAND_BITS-1:0] multiplicand_held;
  logic [MULTIPLICAND_BITS-1:0] upper;
  logic [MULTIPLIER_BITS-1:0]   lower;
  logic [MULTIPLICAND_BITS:0]   partial;

  // count one multiplier bit a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= (count == COUNT_BITS'(1));
      if (start)
        count <= COUNT_BITS'(MULTIPLIER_BITS);
      else if (count != '0)
        count <= count - 1'b1;
    end
  end

  // add the multiplicand for a set bit, then shift right
  assign partial = {1'b0, upper} + (lower[0] ? {1'b0, multiplicand_held} : '0);

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand_held <= multiplicand;
      upper <= '0;
      lower <= multiplier;
    end else if (count != '0) begin
      upper <= partial[MULTIPLICAND_BITS:1];
      lower <= {partial[0], lower[MULTIPLIER_BITS-1:1]};
    end
  end

  assign product = PRODUCT_BITS'({upper, lower});

endmodule
