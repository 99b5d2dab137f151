// Hold register crossing

module nse_hold_crossing #(
  parameter int WIDTH = 32,
  parameter bit GATHER = 1'b0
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

  logic             pending;
  logic             toggle;
  logic             toggle_returned;
  logic             idle;
  logic             send;
  logic [WIDTH-1:0] send_data;
  logic [WIDTH-1:0] hold;
  logic             toggle_synced;
  logic             toggle_seen;

  // The returned toggle has no reset, so that a sender leaving reset sees
  // what the receiver has really taken and never flips again before it.
  nse_sync2 u_seen_sync (
    .clk (src_clk),
    .rst (1'b0),
    .d   (toggle_seen),
    .q   (toggle_returned)
  );

  // send once after reset and on request, one flip in flight at a time
  assign idle = toggle == toggle_returned;
  assign send = (src_send | pending) & idle & ~src_rst;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      pending <= 1'b1;
      toggle <= 1'b0;
    end else begin
      pending <= (pending | src_send) & ~idle;
      if (send)
        toggle <= ~toggle;
    end
  end

  // A request whose data is valid only in its own cycle keeps its bits
  // while it waits, with those of later requests added.
  if (GATHER) begin : g_gather
    logic [WIDTH-1:0] gathered;
    logic [WIDTH-1:0] request_data;

    assign request_data = src_send ? src_data : '0;
    assign send_data = gathered | request_data;

    always_ff @(posedge src_clk) begin
      if (src_rst || send)
        gathered <= '0;
      else
        gathered <= send_data;
    end
  end else begin : g_latest
    assign send_data = src_data;
  end

  // the hold register moves only while no flip is in flight
  always_ff @(posedge src_clk) begin
    if (send)
      hold <= send_data;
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
