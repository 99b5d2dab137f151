// Hold register crossing

module nse_hold_crossing #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_load,
  output logic [WIDTH-1:0] held_data
);

  logic             send_pending;
  logic             send;
  logic             toggle;
  logic [WIDTH-1:0] hold;
  logic             toggle_synced;
  logic             toggle_seen;

  // send once after reset, then on request
  assign send = src_send | send_pending;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      send_pending <= 1'b1;
      toggle <= 1'b0;
    end else begin
      send_pending <= 1'b0;
      if (send)
        toggle <= ~toggle;
    end
  end

  // The hold register must not move while the source is in reset, because
  // the destination can still load it when the cleared toggle arrives.
  always_ff @(posedge src_clk) begin
    if (send && !src_rst)
      hold <= src_data;
  end

  assign held_data = hold;

  // synchronize toggle
  nse_sync2 u_toggle_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (toggle),
    .q   (toggle_synced)
  );

  // detect change
  always_ff @(posedge dst_clk) begin
    if (dst_rst)
      toggle_seen <= 1'b0;
    else
      toggle_seen <= toggle_synced;
  end

  assign dst_load = toggle_synced ^ toggle_seen;

endmodule
