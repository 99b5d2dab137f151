// Scan flush testbench

module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN = 128;
  localparam int LIMIT = 16384;
  localparam logic [7:0] HEAD = 8'b0011_0101;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic stream [CHAINS][LIMIT];
  logic seen [CHAINS][LIMIT];
  int max_length;
  int cycles;

  // Shift mode: scan_en high, and in the top test_mode high and both resets released.
`ifdef SCAN_TOP
  nse_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  nse_partition dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Run both clocks at 100 MHz in phase, as the shift constraints define them.
  initial forever begin
    #5ns;
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // draw each chain's stream from xorshift32, the first eight bits fixed
  function automatic void fill_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9E37_79B9 ^ (chain + 1) * 32'h0101_0101;
      for (int k = 0; k < cycles; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][k] = k < 8 ? HEAD[7 - k] : state[16];
      end
    end
  endfunction

  // find the one delay and polarity at which the pattern comes out
  function automatic void measure(int chain);
    int found = 0;
    int length = 0;
    int inverted = 0;
    for (int delay = 1; delay <= max_length; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int k = 0; k < PATTERN && match; k++) begin
          if (seen[chain][delay + k] !== (stream[chain][k] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          found++;
          length = delay;
          inverted = polarity;
        end
      end
    end
    if (found == 1)
      $display("scan_flush: chain %0d length %0d inverted %0d", chain, length, inverted);
    else
      $display("scan_flush: chain %0d no alignment (%0d matches)", chain, found);
  endfunction

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 4096;
    cycles = max_length + PATTERN + 2;
    if (cycles > LIMIT) begin
      $display("scan_flush: %0d cycles is over the limit of %0d", cycles, LIMIT);
      $finish;
    end
    fill_streams();
    $display("scan_flush: shifting %0d chains for %0d cycles", CHAINS, cycles);

    // sample each scan_out and drive each scan_in while the clocks are low
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        scan_in[chain] = stream[chain][k];
      end
      if (k % 500 == 0) $display("scan_flush: cycle %0d", k);
    end

    for (int chain = 0; chain < CHAINS; chain++) measure(chain);
    $display("scan_flush: done");
    $finish;
  end

endmodule
