// Register ring node

module nse_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic [7:0]  reg_addr,
  input  logic        reg_known,
  input  logic        reg_writable,
  input  logic [31:0] reg_read_data,
  output logic        reg_write,
  output logic [31:0] reg_write_data
);

  localparam logic [2:0] LAST_POSITION = 3'd5;
  localparam logic [7:0] ACK_BIT = 8'h20;
  localparam logic [7:0] ERROR_BIT = 8'h40;

  logic        idle_seen;
  logic        accept;
  logic [2:0]  position;
  logic        header_byte;
  logic        address_byte;
  logic        data_byte;
  logic        last_byte;
  logic [3:0]  hop;
  logic        take;
  logic        frame_write;
  logic        taken_address;
  logic        access_error;
  logic        read_replace;
  logic        write_allowed;
  logic [7:0]  address_held;
  logic [31:0] data_shift;
  logic        stage_valid;
  logic [7:0]  stage_data;
  logic        stage_header;

  // drop bytes after reset until an idle cycle
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      idle_seen <= 1'b0;
    else if (!in_valid)
      idle_seen <= 1'b1;
  end

  assign accept = in_valid & idle_seen;

  // track byte position
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      position <= '0;
    else if (!accept || position == LAST_POSITION)
      position <= '0;
    else
      position <= position + 3'd1;
  end

  assign header_byte = accept && position == 3'd0;
  assign address_byte = accept && position == 3'd1;
  assign data_byte = accept && position >= 3'd2;
  assign last_byte = accept && position == LAST_POSITION;
  assign hop = in_data[3:0];

  // decide at header
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      take <= 1'b0;
      frame_write <= 1'b0;
    end else if (header_byte) begin
      take <= hop == 4'd0 && !in_data[5];
      frame_write <= in_data[4];
    end
  end

  // look up address
  assign taken_address = address_byte & take;
  assign reg_addr = taken_address ? in_data : address_held;
  assign access_error = !reg_known || (frame_write && !reg_writable);

  always_ff @(posedge ring_clk) begin
    if (taken_address)
      address_held <= in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_replace <= 1'b0;
      write_allowed <= 1'b0;
    end else if (header_byte) begin
      read_replace <= 1'b0;
      write_allowed <= 1'b0;
    end else if (taken_address) begin
      read_replace <= !frame_write;
      write_allowed <= frame_write && reg_known && reg_writable;
    end
  end

  // Load the read value in the address cycle, then shift it out as the data
  // bytes pass. Write data shifts in the same way, least significant first.
  always_ff @(posedge ring_clk) begin
    if (taken_address)
      data_shift <= reg_known ? reg_read_data : 32'd0;
    else if (data_byte && take)
      data_shift <= {in_data, data_shift[31:8]};
  end

  assign reg_write_data = data_shift;

  // pulse write after last byte
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      reg_write <= 1'b0;
    else
      reg_write <= last_byte && write_allowed;
  end

  // decrement hop and insert read data
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stage_valid <= 1'b0;
      stage_header <= 1'b0;
    end else begin
      stage_valid <= accept;
      stage_header <= header_byte;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_byte && hop != 4'd0)
      stage_data <= {in_data[7:4], hop - 4'd1};
    else if (data_byte && read_replace)
      stage_data <= data_shift[7:0];
    else
      stage_data <= in_data;
  end

  // set ack and error in the header
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      out_valid <= 1'b0;
    else
      out_valid <= stage_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (stage_header && taken_address)
      out_data <= stage_data | ACK_BIT | (access_error ? ERROR_BIT : 8'h00);
    else
      out_data <= stage_data;
  end

endmodule
