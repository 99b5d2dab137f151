// Partition ring port bench

`timescale 1ns/1ps

module nse_partition_ring_tb;
  import nse_pkg::*;

  localparam int NODE_LATENCY = 2;
  localparam int LOG_SIZE = 64;
  localparam longint RING_LIMIT = 4000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst = 1'b1;
  logic cross_rst;
  logic ring_rst = 1'b1;
  logic ring_cross_rst;
  logic sym_valid = 1'b0;
  logic [PART_BITS-1:0] sym_data = '0;
  logic window_end = 1'b0;
  logic drain_valid = 1'b0;
  logic [DRAIN_ADDR_BITS-1:0] drain_addr = '0;
  logic [DRAIN_SUM_BITS-1:0] drain_sum;
  logic [DRAIN_COUNT_BITS-1:0] drain_count;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;

  nse_partition dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (rst),
    .cross_rst      (cross_rst),
    .ring_rst       (ring_rst),
    .ring_cross_rst (ring_cross_rst),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .window_end     (window_end),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_sum      (drain_sum),
    .drain_count    (drain_count),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name = "cut";
  real period_ns = 0.909;
  real ring_period_ns = 5.0;
  int errors = 0;
  longint ring_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0t ring cycle %0d] %s", $realtime, ring_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", ring_cycle, test_name, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3711;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Either reset reaches the clk side of the crossings through two flops,
  // as the top's reset controller gives it.
  logic [1:0] ring_rst_sync = 2'b11;

  always @(posedge clk)
    ring_rst_sync <= {ring_rst_sync[0], ring_rst};

  assign cross_rst = rst | ring_rst_sync[1];

  logic [1:0] core_rst_sync = 2'b11;

  always @(posedge ring_clk)
    core_rst_sync <= {core_rst_sync[0], rst};

  assign ring_cross_rst = ring_rst | core_rst_sync[1];

  // watchdog
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle > RING_LIMIT) begin
      $display("BENCH FAIL watchdog: %s still running after %0d ring cycles", test_name, RING_LIMIT);
      $finish;
    end
  end

  // Log what each edge samples, so that the output two edges later can be
  // compared with it. A byte is expected out only when marked forwarded.
  bit log_valid [LOG_SIZE];
  bit log_forward [LOG_SIZE];
  logic [7:0] log_data [LOG_SIZE];
  bit judge = 1'b0;
  bit drive_forward = 1'b0;
  logic [7:0] expect_data = 8'h00;
  logic [7:0] seen [$];

  always @(posedge ring_clk) begin
    int slot;
    int old;
    slot = int'(ring_cycle % LOG_SIZE);
    log_valid[slot] = ring_in_valid;
    log_forward[slot] = ring_in_valid && drive_forward;
    log_data[slot] = expect_data;

    // check the output
    old = int'((ring_cycle - NODE_LATENCY) % LOG_SIZE);
    if (judge) begin
      if (ring_out_valid !== log_forward[old])
        fail($sformatf("ring_out_valid is %b, expected %b for the byte %0d ring cycles earlier", ring_out_valid,
                       log_forward[old], NODE_LATENCY));
      else if (ring_out_valid && ring_out_data !== log_data[old])
        fail($sformatf("ring_out_data is 0x%02h, expected 0x%02h", ring_out_data, log_data[old]));
    end
    if (ring_out_valid === 1'b1)
      seen.push_back(ring_out_data);
  end

  // drive one byte at the falling edge, away from the sampling edge
  task automatic put(bit valid, logic [7:0] data, bit forward, logic [7:0] expected);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
    drive_forward = forward;
    expect_data = expected;
    @(posedge ring_clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) put(1'b0, 8'hA5, 1'b0, 8'h00);
  endtask

  // read PART_STATUS at hop 0 and expect it taken
  task automatic read_status(logic [31:0] value);
    logic [7:0] sent [6];
    logic [7:0] back [6];
    sent = '{8'h00, 8'h00, 8'h5A, 8'hC3, 8'h96, 8'h3C};
    back = '{8'h20, 8'h00, value[7:0], value[15:8], value[23:16], value[31:24]};
    for (int b = 0; b < 6; b++)
      put(1'b1, sent[b], 1'b1, back[b]);
    idle(4);
  endtask

  // a read at hop 3: passed on with the hop count lowered
  task automatic pass_frame(bit forward);
    logic [7:0] sent [6];
    logic [7:0] back [6];
    sent = '{8'h03, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44};
    back = '{8'h02, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44};
    for (int b = 0; b < 6; b++)
      put(1'b1, sent[b], forward, back[b]);
  endtask

  // power-on reset of both domains
  task automatic power_on();
    fork
      begin
        repeat (40) @(posedge clk);
        rst <= 1'b0;
      end
      begin
        repeat (6) @(posedge ring_clk);
        ring_rst <= 1'b0;
      end
    join
  endtask

  // Ring reset of this node alone, ended while a run of back-to-back frames
  // passes. The reset falls on byte `cut` of the first frame, and every byte
  // up to the next idle cycle must be dropped.
  task automatic cut_by_reset(int cut);
    note($sformatf("ring reset ends on byte %0d of a frame", cut));
    ring_rst <= 1'b1;
    repeat (5) put(1'b1, 8'h00, 1'b0, 8'h00);
    for (int b = 0; b < 6; b++) begin
      if (b == cut) begin
        ring_rst <= 1'b0;
      end
      put(1'b1, b == 0 ? 8'h03 : 8'h00, 1'b0, 8'h00);
    end
    pass_frame(1'b0);
    pass_frame(1'b0);
    idle(1);
    pass_frame(1'b1);
    idle(3);
    read_status(32'd1);
  endtask

  // read PART_STATUS with its address byte on the last ring edge up to a time
  task automatic read_by(realtime latest, logic [31:0] value, string when);
    while ($realtime + 3 * ring_period_ns <= latest)
      idle(1);
    note($sformatf("PART_STATUS %s, address byte at %0.3f ns, expect %0d", when, $realtime + 2 * ring_period_ns,
                   value));
    read_status(value);
  endtask

  // Core reset alone, ended on a clk edge that moves against ring_clk from
  // trial to trial. The copy that ends the bank clear is sent on the 65th clk
  // edge from the first one that samples rst low, and PART_STATUS takes it on
  // the third ring_clk edge after that, so a read whose address byte arrives
  // on that edge returns 0 and one whose address byte arrives on the next
  // edge returns 1. The trials take turns, since one frame cannot do both.
  task automatic status_copy(int trial);
    realtime released;
    realtime sent;
    repeat (3 + trial) @(posedge clk);
    rst <= 1'b1;
    repeat (30) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    released = $realtime;
    note($sformatf("core reset %0d released at %0.3f ns", trial, released));
    if (trial % 3 == 0) begin
      read_by(released + 50.0, 32'd0, "during the bank clear");
    end else begin
      repeat (CLEAR_CYCLES) @(posedge clk);
      sent = $realtime;
      @(posedge ring_clk);
      if (trial % 3 == 2)
        idle(1);
      note($sformatf("PART_STATUS copy sent at %0.3f ns, address byte on ring edge %0d after it, expect %0d", sent,
                     trial % 3 == 1 ? 3 : 4, trial % 3 == 1 ? 0 : 1));
      read_status(trial % 3 == 1 ? 32'd0 : 32'd1);
    end
    read_by(released + real'(CLEAR_CYCLES) * period_ns + 7 * ring_period_ns, 32'd1, "after the clear's copy");
  endtask

  // Two bursts of tap words, every symbol alike, so each lane hits one bin in
  // every cycle and takes it from the forward path: 20 words at the inner
  // point (+32, +32), whose error is zero, then 20 at the soft value
  // (-128, -128) decided as (+96, +96), whose radial error clamps to -255 and
  // tangential error is zero. The window ends on the last word, and every bin
  // address and the six snapshots are drained.
  localparam int BURST = 20;
  localparam int DRAINS = 70;
  localparam logic [19:0] INNER_POINT = 20'hA2020;
  localparam logic [19:0] OUTER_CORNER = 20'hF8080;
  localparam longint CORNER_SQUARE = 65025;

  logic [DRAIN_SUM_BITS-1:0] returned_sum [DRAINS];
  logic [DRAIN_COUNT_BITS-1:0] returned_count [DRAINS];

  task automatic burst(logic [19:0] symbol, bit last);
    for (int c = 0; c < BURST; c++) begin
      @(negedge clk);
      sym_valid = 1'b1;
      sym_data = {PART_SYMBOLS{symbol}};
      window_end = last && c == BURST - 1;
    end
    @(negedge clk);
    sym_valid = 1'b0;
    window_end = 1'b0;
  endtask

  task automatic drain_bins();
    longint expected_sum;
    longint expected_count;
    longint snapshot;
    repeat (20) @(negedge clk);

    // A request sampled on edge t returns at the port in cycle t + 4, so it
    // is read in the half cycle before edge t + 4.
    for (int step = 0; step < DRAINS + 4; step++) begin
      if (step >= 4) begin
        returned_sum[step - 4] = drain_sum;
        returned_count[step - 4] = drain_count;
      end
      drain_valid = step < DRAINS;
      drain_addr = DRAIN_ADDR_BITS'(step < DRAINS ? step : 0);
      @(negedge clk);
    end

    // check every bin and snapshot against the two bursts
    snapshot = 4 * BURST * CORNER_SQUARE;
    for (int a = 0; a < DRAINS; a++) begin
      expected_count = a == 0 || a == 42 ? 4 * BURST : 0;
      expected_sum = a == 42 ? 4 * BURST * CORNER_SQUARE : 0;
      if (a >= 64)
        expected_sum = (a - 64) % 2 == 0 ? snapshot : 0;
      if (returned_sum[a] !== DRAIN_SUM_BITS'(expected_sum) || returned_count[a] !== DRAIN_COUNT_BITS'(expected_count))
        fail($sformatf("drain address %0d returns sum 0x%013h count %0d, expected sum 0x%013h count %0d", a,
                       returned_sum[a], returned_count[a], DRAIN_SUM_BITS'(expected_sum), expected_count));
    end
    note($sformatf("drained %0d addresses after two bursts of %0d words", DRAINS, BURST));
  endtask

  initial begin
    note("power-on reset");
    power_on();
    idle(3);
    judge = 1'b1;

    // the bank clear takes 64 clk cycles, well inside 30 ring cycles
    idle(30);
    note("PART_STATUS after the bank clear");
    read_status(32'd1);
    pass_frame(1'b1);
    idle(2);

    note("two bursts of alike words on one bin each, then a drain");
    burst(INNER_POINT, 1'b0);
    burst(OUTER_CORNER, 1'b1);
    drain_bins();

    for (int cut = 0; cut < 6; cut++)
      cut_by_reset(cut);
    idle(4);

    for (int trial = 0; trial < 12; trial++)
      status_copy(trial);
    idle(4);

    if (seen.size() == 0)
      fail("no byte ever left the node");
    note($sformatf("%0d bytes left the node", seen.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
