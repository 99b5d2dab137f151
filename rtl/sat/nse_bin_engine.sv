// Bin engine lane

module nse_bin_engine
  import nse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_window_end,
  input  logic                     hold_release,
  input  logic [BIN_ADDR_BITS-1:0] in_pattern_index,
  input  logic [15:0]              in_radial_square,
  input  logic [15:0]              in_tangential_square,
  input  logic                     drain_read,
  input  logic [BIN_ADDR_BITS-1:0] drain_address,
  output logic [63:0]              drain_entry,
  output logic                     clear_done,
  output logic                     overflow
);

  localparam int SQUARE_BITS = 17;

  logic                     clk_b0;
  logic                     clk_b1;
  logic                     clk_b2;
  logic                     clk_b3;

  logic                     valid_b0;
  logic                     window_end_b0;
  logic                     bank_select;
  logic [BIN_ADDR_BITS-1:0] index_b0;
  logic [SQUARE_BITS-1:0]   square_b0;
  logic                     hit_b1;
  logic                     hit_b2;

  logic                     valid_b1;
  logic                     bank_b1;
  logic [BIN_ADDR_BITS-1:0] index_b1;
  logic [SQUARE_BITS-1:0]   square_b1;
  logic                     use_bank_a;
  logic                     use_bank_b;
  logic                     use_forward;
  logic                     forward_from_b2;
  logic [63:0]              forward_entry;
  logic [63:0]              base_entry;
  logic [COUNT_BITS-1:0]    base_count;
  logic [SUM_BITS-1:0]      base_sum;
  logic [SQUARE_BITS:0]     low_sum;
  logic [SUM_BITS-SQUARE_BITS-1:0] high_sum_plus_one;
  logic [SUM_BITS-1:0]      new_sum;

  logic                     valid_b2;
  logic                     bank_b2;
  logic [BIN_ADDR_BITS-1:0] index_b2;
  logic [63:0]              entry_b2;
  logic                     overflow_b2;
  logic                     hold_off;
  logic [63:0]              entry_b3;

  logic                     drain_read_d2;
  logic                     drain_clear_d3;
  logic                     drain_bank_d2;
  logic                     drain_bank_d3;
  logic [BIN_ADDR_BITS-1:0] drain_address_d2;
  logic [BIN_ADDR_BITS-1:0] drain_address_d3;

  logic                     clearing;
  logic [BIN_ADDR_BITS-1:0] clear_count;
  logic [BIN_ADDR_BITS-1:0] clear_address;

  logic [1:0]               bank_clk;
  logic [1:0]               bank_enable;
  logic [1:0]               read_enable;
  logic [1:0]               write_enable;
  logic [1:0]               accumulate_write;
  logic [BIN_ADDR_BITS-1:0] read_address [2];
  logic [BIN_ADDR_BITS-1:0] write_address [2];
  logic [63:0]              write_data [2];
  logic [63:0]              read_data [2];

  // carry valid and window end
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b0 <= 1'b0;
      window_end_b0 <= 1'b0;
      valid_b1 <= 1'b0;
      valid_b2 <= 1'b0;
    end else begin
      valid_b0 <= in_valid;
      window_end_b0 <= in_window_end;
      valid_b1 <= valid_b0;
      valid_b2 <= valid_b1;
    end
  end

  // swap banks after the window end leaves B0
  always_ff @(posedge clk) begin
    if (rst)
      bank_select <= 1'b0;
    else if (window_end_b0)
      bank_select <= ~bank_select;
  end

  // register index and squared error in B0
  nse_clock_gate u_gate_b0 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_b0)
  );

  always_ff @(posedge clk_b0) begin
    index_b0 <= in_pattern_index;
    square_b0 <= SQUARE_BITS'(in_radial_square) + SQUARE_BITS'(in_tangential_square);
  end

  // Compare in B0 so that the B1 mux selects come straight from flops.
  assign hit_b1 = valid_b1 && bank_b1 == bank_select && index_b1 == index_b0;
  assign hit_b2 = valid_b2 && bank_b2 == bank_select && index_b2 == index_b0;

  // pick entry and add in B1
  nse_clock_gate u_gate_b1 (
    .clk         (clk),
    .enable      (valid_b0),
    .test_enable (scan_en),
    .gated_clk   (clk_b1)
  );

  always_ff @(posedge clk_b1) begin
    bank_b1 <= bank_select;
    index_b1 <= index_b0;
    square_b1 <= square_b0;
    use_forward <= hit_b1 || hit_b2;
    forward_from_b2 <= hit_b1;
    use_bank_a <= !hit_b1 && !hit_b2 && !bank_select;
    use_bank_b <= !hit_b1 && !hit_b2 && bank_select;
  end

  assign forward_entry = forward_from_b2 ? entry_b2 : entry_b3;
  assign base_entry = ({64{use_bank_a}} & read_data[0]) | ({64{use_bank_b}} & read_data[1]) | ({64{use_forward}} & forward_entry);
  assign base_count = base_entry[63:48];
  assign base_sum = base_entry[47:0];

  // Select the upper sum bits by the low carry to keep the read-data path
  // short, since the macro data arrives late in B1.
  assign low_sum = (SQUARE_BITS+1)'(base_sum[SQUARE_BITS-1:0]) + (SQUARE_BITS+1)'(square_b1);
  assign high_sum_plus_one = base_sum[SUM_BITS-1:SQUARE_BITS] + (SUM_BITS-SQUARE_BITS)'(1);
  assign new_sum = {low_sum[SQUARE_BITS] ? high_sum_plus_one : base_sum[SUM_BITS-1:SQUARE_BITS], low_sum[SQUARE_BITS-1:0]};

  // write back from B2
  nse_clock_gate u_gate_b2 (
    .clk         (clk),
    .enable      (valid_b1),
    .test_enable (scan_en),
    .gated_clk   (clk_b2)
  );

  always_ff @(posedge clk_b2) begin
    bank_b2 <= bank_b1;
    index_b2 <= index_b1;
    entry_b2 <= {base_count + COUNT_BITS'(1), new_sum};
    overflow_b2 <= &base_count;
  end

  // hold off the lane's writes from its first overflow to the window end
  always_ff @(posedge clk) begin
    if (rst || hold_release)
      hold_off <= 1'b0;
    else if (valid_b2 && overflow_b2)
      hold_off <= 1'b1;
  end

  assign overflow = valid_b2 && overflow_b2 && !hold_off;

  // keep last written entry in B3
  nse_clock_gate u_gate_b3 (
    .clk         (clk),
    .enable      (valid_b2),
    .test_enable (scan_en),
    .gated_clk   (clk_b3)
  );

  always_ff @(posedge clk_b3) begin
    entry_b3 <= entry_b2;
  end

  // clear both banks after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + BIN_ADDR_BITS'(1);
      if (clear_count == BIN_ADDR_BITS'(CLEAR_CYCLES - 1))
        clearing <= 1'b0;
    end
  end

  assign clear_done = !clearing;

  // track drain of the idle bank
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_read_d2 <= 1'b0;
      drain_clear_d3 <= 1'b0;
    end else begin
      drain_read_d2 <= drain_read;
      drain_clear_d3 <= drain_read_d2;
    end
  end

  always_ff @(posedge clk) begin
    drain_bank_d2 <= ~bank_select;
    drain_bank_d3 <= drain_bank_d2;
    drain_address_d2 <= drain_address;
    drain_address_d3 <= drain_address_d2;
  end

  assign drain_entry = drain_bank_d2 ? read_data[1] : read_data[0];
  assign clear_address = clearing ? clear_count : drain_address_d3;

  // drive bank ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_enable[bank] = bank_select == 1'(bank) ? valid_b0 : drain_read;
      read_address[bank] = bank_select == 1'(bank) ? index_b0 : drain_address;
      accumulate_write[bank] = valid_b2 && bank_b2 == 1'(bank) && !overflow_b2 && !hold_off;
      write_enable[bank] = accumulate_write[bank] || clearing || (drain_clear_d3 && drain_bank_d3 == 1'(bank));
      write_address[bank] = accumulate_write[bank] ? index_b2 : clear_address;
      write_data[bank] = accumulate_write[bank] ? entry_b2 : 64'd0;
      bank_enable[bank] = bank_select == 1'(bank) || read_enable[bank] || write_enable[bank];
    end
  end

  // connect bank A
  nse_clock_gate u_gate_bank_a (
    .clk         (clk),
    .enable      (bank_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  nse_bank_ram u_bank_a (
    .clk          (bank_clk[0]),
    .read_enable  (read_enable[0]),
    .read_addr    (read_address[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_address[0]),
    .write_data   (write_data[0])
  );

  // connect bank B
  nse_clock_gate u_gate_bank_b (
    .clk         (clk),
    .enable      (bank_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  nse_bank_ram u_bank_b (
    .clk          (bank_clk[1]),
    .read_enable  (read_enable[1]),
    .read_addr    (read_address[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_address[1]),
    .write_data   (write_data[1])
  );

endmodule
