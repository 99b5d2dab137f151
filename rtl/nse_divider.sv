// Restoring divider

module nse_divider #(
  parameter int DIVIDEND_BITS = 77,
  parameter int DIVISOR_BITS = 59,
  parameter int FRACTION_BITS = 8,
  parameter int QUOTIENT_BITS = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     done,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // The magnitude keeps the sign bit's width so that the most negative
  // dividend still converts, and the fraction bits are shifted in as zeros.
  localparam int NUMERATOR_BITS = DIVIDEND_BITS + FRACTION_BITS;
  localparam int COUNT_BITS = $clog2(NUMERATOR_BITS + 1);

  logic [COUNT_BITS-1:0]     count;
  logic [DIVIDEND_BITS-1:0]  magnitude;
  logic [DIVISOR_BITS-1:0]   divisor_held;
  logic                      negative;
  logic                      divisor_zero;
  logic [NUMERATOR_BITS-1:0] numerator;
  logic [DIVISOR_BITS-1:0]   remainder;
  logic [QUOTIENT_BITS-1:0]  quotient_bits;
  logic                      overflow;
  logic [DIVISOR_BITS:0]     shifted;
  logic [DIVISOR_BITS+1:0]   trial;
  logic                      fits;
  logic                      saturated;

  // count one numerator bit a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= (count == COUNT_BITS'(1));
      if (start)
        count <= COUNT_BITS'(NUMERATOR_BITS);
      else if (count != '0)
        count <= count - 1'b1;
    end
  end

  // take the operands as sign and magnitude
  assign magnitude = dividend[DIVIDEND_BITS-1] ? -dividend : dividend;

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      negative <= dividend[DIVIDEND_BITS-1];
      divisor_zero <= (divisor == '0);
    end
  end

  // restoring step
  assign shifted = {remainder, numerator[NUMERATOR_BITS-1]};
  assign trial = {1'b0, shifted} - {2'b00, divisor_held};
  assign fits = ~trial[DIVISOR_BITS+1];

  always_ff @(posedge clk) begin
    if (start) begin
      numerator <= {magnitude, FRACTION_BITS'(0)};
      remainder <= '0;
      quotient_bits <= '0;
      overflow <= 1'b0;
    end else if (count != '0) begin
      numerator <= numerator << 1;
      remainder <= fits ? trial[DIVISOR_BITS-1:0] : shifted[DIVISOR_BITS-1:0];
      quotient_bits <= {quotient_bits[QUOTIENT_BITS-2:0], fits};
      overflow <= overflow | quotient_bits[QUOTIENT_BITS-1];
    end
  end

  // Truncate toward zero, clamp to the signed range, and give zero for a
  // zero divisor, whose restoring steps would otherwise set every bit.
  assign saturated = overflow | quotient_bits[QUOTIENT_BITS-1];

  always_comb begin
    if (divisor_zero)
      quotient = '0;
    else if (saturated)
      quotient = negative ? {1'b1, (QUOTIENT_BITS-1)'(0)} : {1'b0, {(QUOTIENT_BITS-1){1'b1}}};
    else
      quotient = negative ? -quotient_bits : quotient_bits;
  end

endmodule
