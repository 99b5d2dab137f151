// Window controller

module nse_window_ctrl
  import nse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   config_load,
  input  logic                   config_enable,
  input  logic [WINDOW_BITS-1:0] config_length,
  input  logic                   tap_valid,
  output logic                   take,
  output logic                   window_end,
  output logic [WINDOW_BITS-1:0] window_cycles,
  output logic                   drain_start
);

  localparam int CLEAR_COUNT_BITS = $clog2(CLEAR_CYCLES);
  localparam int DRAIN_DELAY_BITS = $clog2(DRAIN_DELAY);

  logic                        enable;
  logic [WINDOW_BITS-1:0]      length;
  logic [CLEAR_COUNT_BITS-1:0] clear_count;
  logic                        clear_done;
  logic                        clear_done_next;
  logic                        running;
  logic                        last;
  logic [WINDOW_BITS-1:0]      remaining;
  logic                        continuing;
  logic                        starting;
  logic                        taken;
  logic [WINDOW_BITS-1:0]      cycle_count;
  logic [DRAIN_DELAY_BITS-1:0] drain_delay;

  // hold the configuration in the core
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      length <= WINDOW_BITS'(WINDOW_MIN);
    end else if (config_load) begin
      enable <= config_enable;
      length <= config_length;
    end
  end

  // wait for the bank clear after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 1'b1;
      clear_done <= (clear_count == CLEAR_COUNT_BITS'(CLEAR_CYCLES - 1));
    end
  end

  assign clear_done_next = clear_done | (clear_count == CLEAR_COUNT_BITS'(CLEAR_CYCLES - 1));

  // These flops describe the current tap cycle, so the decision for the next
  // cycle is made here and the partition port flops below see it together
  // with the tap word.
  assign continuing = running & ~last;
  assign starting = (~running | last) & enable & clear_done_next;

  // count the window down
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      last <= 1'b0;
      remaining <= '0;
    end else begin
      running <= continuing | starting;
      last <= continuing & (remaining == WINDOW_BITS'(2));
      if (starting)
        remaining <= length;
      else if (continuing)
        remaining <= remaining - 1'b1;
    end
  end

  assign take = running;

  // drive the window end with the tap word
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      window_end <= 1'b0;
    end else begin
      taken <= tap_valid & running;
      window_end <= running & last;
    end
  end

  // count the cycles with symbols
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      window_cycles <= '0;
    end else if (window_end) begin
      cycle_count <= '0;
      window_cycles <= cycle_count + WINDOW_BITS'(taken);
    end else begin
      cycle_count <= cycle_count + WINDOW_BITS'(taken);
    end
  end

  // start the drain once the last write has left the bin engines
  always_ff @(posedge clk) begin
    if (rst)
      drain_delay <= '0;
    else if (window_end)
      drain_delay <= DRAIN_DELAY_BITS'(DRAIN_DELAY - 1);
    else if (drain_delay != '0)
      drain_delay <= drain_delay - 1'b1;
  end

  assign drain_start = (drain_delay == DRAIN_DELAY_BITS'(1));

endmodule
