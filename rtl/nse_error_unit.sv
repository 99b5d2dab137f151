// Symbol error unit

module nse_error_unit (
  input  logic              clk_p1,
  input  logic              clk_p2,
  input  logic [19:0]       symbol,
  output logic signed [8:0] radial,
  output logic signed [8:0] tangential
);

  localparam logic [7:0] GAIN_INNER = 8'd181;
  localparam logic [7:0] GAIN_MIDDLE = 8'd81;
  localparam logic [7:0] GAIN_OUTER = 8'd60;

  logic signed [7:0]  soft_i;
  logic signed [7:0]  soft_q;
  logic [1:0]         code_i;
  logic [1:0]         code_q;
  logic               outer_i;
  logic               outer_q;
  logic [1:0]         ring;
  logic [9:0]         energy_offset;
  logic signed [9:0]  soft_i_by_level_i;
  logic signed [9:0]  soft_q_by_level_q;
  logic signed [9:0]  soft_q_by_level_i;
  logic signed [9:0]  soft_i_by_level_q;

  logic signed [11:0] radial_projection;
  logic signed [11:0] tangential_projection;
  logic [1:0]         ring_p1;
  logic [7:0]         gain;
  logic signed [20:0] radial_scaled;

  // split symbol
  assign soft_i = symbol[7:0];
  assign soft_q = symbol[15:8];
  assign code_i = symbol[17:16];
  assign code_q = symbol[19:18];

  // find outer levels and ring
  assign outer_i = code_i[1] == code_i[0];
  assign outer_q = code_q[1] == code_q[0];
  assign ring = 2'(outer_i) + 2'(outer_q);

  // The error is soft value minus 32 times the level, so the projection
  // u = eI LI + eQ LQ reduces to i LI + q LQ - 32 (LI^2 + LQ^2), and the
  // cross term v = eQ LI - eI LQ to q LI - i LQ.
  always_comb begin
    case (ring)
      2'd0:    energy_offset = 10'd64;
      2'd1:    energy_offset = 10'd320;
      default: energy_offset = 10'd576;
    endcase
  end

  // scale soft values by level magnitude
  assign soft_i_by_level_i = outer_i ? 10'(soft_i) * 10'sd3 : 10'(soft_i);
  assign soft_q_by_level_q = outer_q ? 10'(soft_q) * 10'sd3 : 10'(soft_q);
  assign soft_q_by_level_i = outer_i ? 10'(soft_q) * 10'sd3 : 10'(soft_q);
  assign soft_i_by_level_q = outer_q ? 10'(soft_i) * 10'sd3 : 10'(soft_i);

  // project onto the decided point in P1
  always_ff @(posedge clk_p1) begin
    radial_projection <= (code_i[1] ? 12'(soft_i_by_level_i) : -12'(soft_i_by_level_i)) + (code_q[1] ? 12'(soft_q_by_level_q) : -12'(soft_q_by_level_q)) - 12'(energy_offset);
    tangential_projection <= (code_i[1] ? 12'(soft_q_by_level_i) : -12'(soft_q_by_level_i)) - (code_q[1] ? 12'(soft_i_by_level_q) : -12'(soft_i_by_level_q));
    ring_p1 <= ring;
  end

  // select ring gain for P2
  always_comb begin
    case (ring_p1)
      2'd0:    gain = GAIN_INNER;
      2'd1:    gain = GAIN_MIDDLE;
      default: gain = GAIN_OUTER;
    endcase
  end

  assign radial_scaled = radial_projection * signed'({1'b0, gain});

  // Over all inputs the shifted radial part lies in -315..+135 and the
  // tangential part in -181..+181, so only the negative radial clamp can act.
  always_ff @(posedge clk_p2) begin
    radial <= radial_scaled < -21'sd65280 ? -9'sd255 : radial_scaled[16:8];
    tangential <= 9'((21'(tangential_projection) * 21'(signed'({1'b0, gain}))) >>> 8);
  end

endmodule
