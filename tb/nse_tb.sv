// Tubesnout-NSE top-level testbench

`timescale 1ns/1ps

module nse_tb;
  import nse_pkg::*;

  // sizes
  localparam int RESULTS = 7;
  localparam int MAX_STREAMS = 64;
  localparam int MAX_GAPS = 256;
  localparam int MAX_PROGRAM = 256;
  localparam int MAX_PHASES = 24;
  localparam int MAX_OFFSETS = 128;
  localparam int MAX_WINDOWS = 64;
  localparam int LOG_SIZE = 1 << 19;
  localparam int RING_LOG = 64;
  localparam int FRAMES = 1024;
  localparam int RING_LATENCY = 18;

  // generator codes, as in the model
  localparam int MODE_FULLSCALE = 1;
  localparam int MODE_COMB = 2;
  localparam int RINGS_UNIFORM = 0;
  localparam int RINGS_INNER = 1;
  localparam int RINGS_CYCLE = 2;
  localparam int RINGS_DOMINANT = 3;
  localparam int RINGS_RAMP = 5;
  localparam int DOMINANT_THRESHOLD = 160;

  // registers
  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_WINDOW_LENGTH = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_WINDOW_COUNT = 4;
  localparam int REG_SYMBOL_COUNT = 5;
  localparam int REG_ASE_FLOOR = 6;
  localparam int REG_POWER_PHASE = 10;

  // engine and tracker states
  localparam int ENGINE_IDLE = 0;
  localparam int ENGINE_JUNK = 1;
  localparam int ENGINE_LEADIN = 2;
  localparam int ENGINE_ALIGNED = 3;
  localparam int SYNC_NONE = 0;
  localparam int SYNC_WAIT = 1;
  localparam int SYNC_LOCKED = 2;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tap_valid = 1'b0;
  logic [TAP_BITS-1:0] tap_data = '0;
  logic softbit_in_valid = 1'b0;
  logic [SOFTBIT_BITS-1:0] softbit_in_data = '0;
  logic softbit_out_valid;
  logic [SOFTBIT_BITS-1:0] softbit_out_data;
  logic window_done;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  nse_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .tap_valid         (tap_valid),
    .tap_data          (tap_data),
    .softbit_in_valid  (softbit_in_valid),
    .softbit_in_data   (softbit_in_data),
    .softbit_out_valid (softbit_out_valid),
    .softbit_out_data  (softbit_out_data),
    .window_done       (window_done),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run settings
  string test_name;
  string case_path;
  real period_ns = 0.909;
  real ring_period_ns = 5.0;
  real reset_min_ns;
  longint cycle_limit = 100000;
  int errors = 0;

  // counters
  longint cycle = 0;
  longint ring_cycle = 0;
  realtime clk_edge_time = 0.0;
  realtime clk_step = 0.909;
  realtime ring_edge_time = 0.0;

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0t cycle %0d] %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void expect_value(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, expected, expected));
  endfunction

  // ---------------------------------------------------------------------------
  // case data

  int lags_in_cases = -1;
  int stream_seed [MAX_STREAMS];
  int stream_mode [MAX_STREAMS];
  int stream_rings [MAX_STREAMS];
  int stream_nli [MAX_STREAMS];
  int stream_history_mode [MAX_STREAMS];
  int stream_threshold [MAX_STREAMS];
  int gap_stream [MAX_GAPS];
  int gap_first [MAX_GAPS];
  int gap_last [MAX_GAPS];
  int gap_count = 0;
  int program_stream [MAX_PROGRAM];
  int program_cycle [MAX_PROGRAM];
  int program_ring [MAX_PROGRAM];
  int program_count = 0;
  int leadin_stream [MAX_PHASES];
  int leadin_length [MAX_PHASES];
  int leadin_low [MAX_PHASES];
  int leadin_high [MAX_PHASES];
  int table_value [MAX_PHASES][MAX_OFFSETS][2][RESULTS];
  bit table_known [MAX_PHASES][MAX_OFFSETS][2];
  int window_stream [MAX_PHASES][MAX_WINDOWS];
  int window_length [MAX_PHASES][MAX_WINDOWS];
  int window_value [MAX_PHASES][MAX_WINDOWS][RESULTS];
  logic [31:0] window_overflow [MAX_PHASES][MAX_WINDOWS];
  int window_overflow_cycle [MAX_PHASES][MAX_WINDOWS][32];
  bit saturating = 1'b0;
  bit cases_saturating = 1'b0;
  int phase_count = 0;

  task automatic load_cases(string path);
    int handle;
    string line;
    string key;
    longint field [12];
    int value [12];
    int count;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      key = "";
      count = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d", key, field[0], field[1], field[2],
                      field[3], field[4], field[5], field[6], field[7], field[8], field[9], field[10],
                      field[11]);
      // a short line makes $sscanf report end of input, so the count is not used
      if (key.len() == 0 || key.substr(0, 0) == "#")
        continue;
      for (int f = 0; f < 12; f++)
        value[f] = int'(field[f]);
      if (key == "lags") begin
        lags_in_cases = value[0];
      end else if (key == "revision") begin
        cases_saturating = 1'b1;
      end else if (key == "overflow") begin
        window_overflow[value[0]][value[1]][value[2]] = 1'b1;
        window_overflow_cycle[value[0]][value[1]][value[2]] = value[3];
      end else if (key == "stream") begin
        stream_seed[value[0]] = value[1];
        stream_mode[value[0]] = value[2];
        stream_rings[value[0]] = value[3];
        stream_nli[value[0]] = value[4];
        stream_history_mode[value[0]] = value[5];
        stream_threshold[value[0]] = value[6];
      end else if (key == "gap") begin
        gap_stream[gap_count] = value[0];
        gap_first[gap_count] = value[1];
        gap_last[gap_count] = value[2];
        gap_count++;
      end else if (key == "ring") begin
        program_stream[program_count] = value[0];
        program_cycle[program_count] = value[1];
        program_ring[program_count] = value[2];
        program_count++;
      end else if (key == "leadin") begin
        leadin_stream[value[0]] = value[1];
        leadin_length[value[0]] = value[2];
        leadin_low[value[0]] = value[3];
        leadin_high[value[0]] = value[4];
        if (value[0] + 1 > phase_count)
          phase_count = value[0] + 1;
      end else if (key == "table") begin
        for (int r = 0; r < RESULTS; r++)
          table_value[value[0]][value[1] - leadin_low[value[0]]][value[2]][r] = value[3 + r];
        table_known[value[0]][value[1] - leadin_low[value[0]]][value[2]] = 1'b1;
      end else if (key == "window") begin
        window_stream[value[0]][value[1]] = value[2];
        window_length[value[0]][value[1]] = value[3];
        for (int r = 0; r < RESULTS; r++)
          window_value[value[0]][value[1]][r] = value[4 + r];
      end else begin
        fail($sformatf("unknown line in %s: %s", path, line));
      end
    end
    $fclose(handle);
    if (cases_saturating && !saturating)
      fail($sformatf("%s holds cases of the saturating revision, and the run has no +revision=saturating", path));
    if (lags_in_cases != LAGS)
      fail($sformatf("%s was generated for LAGS = %0d, the package has %0d", path, lags_in_cases, LAGS));
    note($sformatf("loaded %s: %0d phases", path, phase_count));
  endtask

  // ---------------------------------------------------------------------------
  // stimulus generator, the same draw for draw as the model's Stream

  logic [31:0] gen_state;
  int gen_mode;
  int gen_rings;
  int gen_nli;
  int gen_history_mode;
  int gen_threshold;
  int gen_cycle;
  int gen_walk [2][2];
  logic [19:0] gen_last [2][HISTORY];
  int gen_gap_first [$];
  int gen_gap_last [$];
  int gen_program [int];

  function automatic logic [31:0] draw();
    logic [31:0] x;
    x = gen_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    gen_state = x;
    return x;
  endfunction

  function automatic logic [3:0] code_for_ring(int ring, logic [2:0] bits);
    logic [1:0] level_i;
    logic [1:0] level_q;
    if (ring == 0) begin
      level_i = 2'd1 + bits[0];
      level_q = 2'd1 + bits[1];
    end else if (ring == 2) begin
      level_i = bits[0] ? 2'd3 : 2'd0;
      level_q = bits[1] ? 2'd3 : 2'd0;
    end else if (bits[2]) begin
      level_i = bits[0] ? 2'd3 : 2'd0;
      level_q = 2'd1 + bits[1];
    end else begin
      level_i = 2'd1 + bits[0];
      level_q = bits[1] ? 2'd3 : 2'd0;
    end
    return {level_q, level_i};
  endfunction

  function automatic logic [3:0] ring_code(logic [3:0] bits, int pol, int j, int cycle_ring, bit force_outer);
    case (gen_rings)
      RINGS_UNIFORM: return bits;
      RINGS_INNER: return code_for_ring(0, bits[2:0]);
      RINGS_CYCLE: return code_for_ring(cycle_ring, bits[2:0]);
      RINGS_DOMINANT: begin
        if (force_outer && pol == 0 && j >= 4 && j <= 7)
          return code_for_ring(2, bits[2:0]);
        return bits;
      end
      RINGS_RAMP: return code_for_ring(gen_cycle < j + 3 * pol ? 0 : 2, bits[2:0]);
      default: return code_for_ring((16 * (gen_cycle + 2) + j) % 3, bits[2:0]);
    endcase
  endfunction

  function automatic int clamp8(int value);
    if (value < -128)
      return -128;
    if (value > 127)
      return 127;
    return value;
  endfunction

  function automatic logic [19:0] make_symbol(int pol, int j, int cycle_ring, bit force_outer, bit current);
    logic [31:0] x;
    logic [3:0] code;
    int level_i;
    int level_q;
    int error_i;
    int error_q;
    int i;
    int q;
    x = draw();

    // exact points on a fixed ring pattern, every fourth symbol at the opposite corner
    if (gen_mode == MODE_COMB) begin
      code = code_for_ring((j & 3) == 0 ? 1 : 2, x[2:0]);
      level_i = 2 * int'(code[1:0]) - 3;
      level_q = 2 * int'(code[3:2]) - 3;
      if ((j & 3) == 3) begin
        i = level_i > 0 ? -128 : 127;
        q = level_q > 0 ? -128 : 127;
      end else begin
        i = 32 * level_i;
        q = 32 * level_q;
      end
      return {code, q[7:0], i[7:0]};
    end

    // full-scale soft values with any decision
    if (gen_mode == MODE_FULLSCALE) begin
      code = ring_code(x[19:16], pol, j, cycle_ring, force_outer);
      i = int'($signed(x[7:0]));
      q = int'($signed(x[15:8]));
      if (x[20])
        i = x[21] ? 127 : -128;
      if (x[22])
        q = x[23] ? 127 : -128;
      return {code, q[7:0], i[7:0]};
    end

    // point plus white noise and the amplitude and phase walks
    code = ring_code(x[3:0], pol, j, cycle_ring, force_outer);
    level_i = 2 * int'(code[1:0]) - 3;
    level_q = 2 * int'(code[3:2]) - 3;
    error_i = int'(x[7:4]) + int'(x[11:8]) - 15;
    error_q = int'(x[15:12]) + int'(x[19:16]) - 15;
    if (gen_nli != 0) begin
      if (current) begin
        gen_walk[pol][0] += int'(x[22:20]) - int'(x[25:23]) - (gen_walk[pol][0] >>> 3);
        gen_walk[pol][1] += int'(x[28:26]) - int'(x[31:29]) - (gen_walk[pol][1] >>> 3);
      end
      error_i += (gen_walk[pol][0] * level_i - gen_walk[pol][1] * level_q) >>> 1;
      error_q += (gen_walk[pol][0] * level_q + gen_walk[pol][1] * level_i) >>> 1;
    end
    i = clamp8(32 * level_i + error_i);
    q = clamp8(32 * level_q + error_q);
    return {code, q[7:0], i[7:0]};
  endfunction

  function automatic bit in_gap(int cycle_in_stream);
    foreach (gen_gap_first[g])
      if (cycle_in_stream >= gen_gap_first[g] && cycle_in_stream <= gen_gap_last[g])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void gen_step(output bit valid, output logic [TAP_BITS-1:0] word);
    int cycle_ring;
    bit force_outer;
    logic [19:0] current [2][16];
    logic [19:0] earlier [2][HISTORY];
    cycle_ring = 0;
    force_outer = 1'b0;
    valid = 1'b0;

    // valid bit
    if (gen_cycle >= 0) begin
      if (gen_threshold > 0 && gen_threshold < 256)
        valid = (draw() & 32'd255) < gen_threshold;
      else
        valid = gen_threshold >= 256;
      if (in_gap(gen_cycle))
        valid = 1'b0;
    end

    // ring of the cycle
    if (gen_rings == RINGS_CYCLE) begin
      cycle_ring = int'(draw() % 32'd3);
      if (gen_program.exists(gen_cycle))
        cycle_ring = gen_program[gen_cycle];
    end else if (gen_rings == RINGS_DOMINANT) begin
      force_outer = (draw() & 32'd255) < DOMINANT_THRESHOLD;
    end

    // current symbols, then history
    for (int pol = 0; pol < 2; pol++)
      for (int j = 0; j < 16; j++)
        current[pol][j] = make_symbol(pol, j, cycle_ring, force_outer, 1'b1);
    for (int pol = 0; pol < 2; pol++)
      for (int h = 0; h < HISTORY; h++)
        earlier[pol][h] = gen_history_mode != 0 ? make_symbol(pol, h - HISTORY, cycle_ring, force_outer, 1'b0)
                                                : gen_last[pol][h];

    // pack the tap word
    word = '0;
    for (int pol = 0; pol < 2; pol++) begin
      for (int h = 0; h < HISTORY; h++)
        word[(pol * TAP_SYMBOLS + h) * SYMBOL_BITS +: SYMBOL_BITS] = earlier[pol][h];
      for (int j = 0; j < 16; j++)
        word[(pol * TAP_SYMBOLS + HISTORY + j) * SYMBOL_BITS +: SYMBOL_BITS] = current[pol][j];
      for (int h = 0; h < HISTORY; h++)
        gen_last[pol][h] = current[pol][16 - HISTORY + h];
    end
    gen_cycle++;
  endfunction

  function automatic void gen_start(int id);
    bit valid;
    logic [TAP_BITS-1:0] word;
    gen_state = stream_seed[id];
    gen_mode = stream_mode[id];
    gen_rings = stream_rings[id];
    gen_nli = stream_nli[id];
    gen_history_mode = stream_history_mode[id];
    gen_threshold = stream_threshold[id];
    gen_gap_first.delete();
    gen_gap_last.delete();
    gen_program.delete();
    for (int g = 0; g < gap_count; g++)
      if (gap_stream[g] == id) begin
        gen_gap_first.push_back(gap_first[g]);
        gen_gap_last.push_back(gap_last[g]);
      end
    for (int g = 0; g < program_count; g++)
      if (program_stream[g] == id)
        gen_program[program_cycle[g]] = program_ring[g];
    for (int pol = 0; pol < 2; pol++) begin
      gen_walk[pol][0] = 0;
      gen_walk[pol][1] = 0;
      for (int h = 0; h < HISTORY; h++)
        gen_last[pol][h] = '0;
    end
    gen_cycle = -1;

    // the word before the first cycle gives it its history
    gen_step(valid, word);
  endfunction

  // bench-only random source for junk data and the soft-bit bus
  logic [31:0] junk_state = 32'h2545_f491;

  function automatic logic [31:0] junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  // ---------------------------------------------------------------------------
  // window tracker state

  int engine_mode = ENGINE_IDLE;
  int sync_state = SYNC_NONE;
  int phase = -1;
  longint anchor = 0;
  bit anchor_request = 1'b0;
  int requested_phase = -1;
  longint first_valid [MAX_PHASES];
  int phase_offset [MAX_PHASES];
  bit offset_ok [MAX_PHASES];
  longint win_start [MAX_PHASES][MAX_WINDOWS];
  longint win_end [MAX_PHASES][MAX_WINDOWS];
  bit window_checked [MAX_PHASES][MAX_WINDOWS];
  int current_window = 0;
  longint next_start = NEVER;

  // configuration the core is expected to hold
  bit cfg_enable = 1'b0;
  int cfg_length = WINDOW_MIN;
  int cfg_pending = 0;
  bit ring_enable = 1'b0;
  int ring_length = WINDOW_MIN;

  // window_done expectations
  longint done_expect [$];
  int done_window [$];
  int done_phase [$];
  longint done_free_until = -1;
  longint judge_core_from = NEVER;
  int core_window_count = 0;

  // result checks waiting for the ring
  int check_phase [$];
  int check_window [$];
  int check_count_expected [$];
  realtime check_time [$];
  longint check_done_cycle [$];
  int checks_waiting = 0;
  bit checker_busy = 1'b0;
  int last_results [RESULTS];
  int last_window_count = 0;

  // valid tap cycles so far, by input cycle
  int valid_prefix [LOG_SIZE];
  int valid_total = 0;

  // core reset events, as clk edges
  longint core_fall = 1;
  longint core_rise = NEVER;
  realtime core_rise_time = 0.0;

  // soft-bit history, by input cycle
  bit softbit_valid_log [8];
  logic [SOFTBIT_BITS-1:0] softbit_data_log [8];
  int softbit_threshold = 192;

  // tap_valid forced low, whatever the stream draws
  bit tap_hold_low = 1'b0;

  // workload figures
  bit report_figures = 1'b0;

  // windows found from window_done alone, in runs that drive random tap words
  bit free_windows = 1'b0;
  int free_threshold = 0;
  int free_base = 0;
  longint free_done [$];

  function automatic int valid_between(longint first, longint last);
    return valid_prefix[last % LOG_SIZE] - valid_prefix[(first - 1) % LOG_SIZE];
  endfunction

  function automatic void push_done(int k, longint at);
    done_expect.push_back(at);
    done_window.push_back(k);
    done_phase.push_back(phase);
  endfunction

  function automatic void queue_check(int p, int k, longint at);
    core_window_count++;
    check_phase.push_back(p);
    check_window.push_back(k);
    check_count_expected.push_back(core_window_count);
    check_time.push_back($realtime);
    check_done_cycle.push_back(at);
    checks_waiting++;
  endfunction

  // first window_done of a phase: find the window boundaries
  function automatic void lock_phase(longint at);
    longint last;
    int length;
    length = leadin_length[phase];
    last = at - FIT_LATENCY;
    if (cfg_length != length)
      fail($sformatf("bench: phase %0d expects length %0d, the configuration holds %0d", phase, length, cfg_length));
    win_start[phase][0] = last - length + 1;
    win_end[phase][0] = last;
    phase_offset[phase] = int'(last - length + 1 - anchor);
    offset_ok[phase] = phase_offset[phase] >= leadin_low[phase] && phase_offset[phase] <= leadin_high[phase];
    if (!offset_ok[phase])
      fail($sformatf("phase %0d: first window started %0d cycles after the anchor, outside %0d..%0d",
                     phase, phase_offset[phase], leadin_low[phase], leadin_high[phase]));
    else
      note($sformatf("phase %0d locked: first window starts %0d cycles after the anchor", phase, phase_offset[phase]));
    win_start[phase][1] = last + 1;
    win_end[phase][1] = last + length;
    push_done(1, last + length + FIT_LATENCY);
    current_window = 1;
    next_start = last + length + 1;
    sync_state = SYNC_LOCKED;
    queue_check(phase, 0, at);
  endfunction

  // window_done checks at one edge
  function automatic void check_done(longint at, bit done);
    if (at < judge_core_from)
      return;
    if (done_expect.size() > 0 && done_expect[0] < at) begin
      fail($sformatf("window_done missing for window %0d of phase %0d (due in cycle %0d)", done_window[0],
                     done_phase[0], done_expect[0]));
      void'(done_expect.pop_front());
      void'(done_window.pop_front());
      void'(done_phase.pop_front());
    end
    if (done !== 1'b1)
      return;
    if (done_expect.size() > 0 && done_expect[0] == at) begin
      void'(done_expect.pop_front());
      queue_check(done_phase.pop_front(), done_window.pop_front(), at);
    end else if (sync_state == SYNC_WAIT) begin
      lock_phase(at);
    end else if (at > done_free_until) begin
      fail("window_done pulses where no window ends");
    end
  endfunction

  // open the window that starts in input cycle m
  function automatic void open_window(longint m);
    int k;
    if (cfg_pending != 0)
      fail("bench: a window starts while a configuration write is crossing");
    if (!cfg_enable) begin
      sync_state = SYNC_NONE;
      engine_mode = ENGINE_IDLE;
      next_start = NEVER;
      return;
    end
    k = ++current_window;
    if (k >= MAX_WINDOWS) begin
      fail("bench: too many windows in one phase");
      k = MAX_WINDOWS - 1;
      current_window = k;
    end
    win_start[phase][k] = m;
    win_end[phase][k] = m + cfg_length - 1;
    push_done(k, m + cfg_length - 1 + FIT_LATENCY);
    next_start = m + cfg_length;
    if (window_stream[phase][k] >= 0) begin
      if (window_length[phase][k] != cfg_length)
        fail($sformatf("bench: window %0d of phase %0d is %0d cycles in the cases, %0d configured", k, phase,
                       window_length[phase][k], cfg_length));
      gen_start(window_stream[phase][k]);
      engine_mode = ENGINE_ALIGNED;
    end else begin
      engine_mode = ENGINE_IDLE;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // clk domain: checks, tracker and drivers

  always @(posedge clk) begin
    longint m;
    bit valid;
    logic [TAP_BITS-1:0] word;
    logic [SOFTBIT_BITS-1:0] data;
    bit sampled_done;
    int slot;
    cycle = cycle + 1;
    sampled_done = window_done;
    if (cycle > 1)
      clk_step = $realtime - clk_edge_time;
    clk_edge_time = $realtime;

    // watchdog
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, cycle_limit);
      $finish;
    end

    // soft-bit bus: output now against the input three cycles ago
    slot = int'((cycle - 3) % 8);
    if (cycle >= judge_core_from) begin
      if (cycle >= core_fall + 10 && cycle <= core_rise + 4) begin
        if (softbit_out_valid !== 1'b0)
          fail("softbit_out_valid is high while the core is in reset");
      end else if (cycle >= core_rise + 8 && cycle < NEVER) begin
        if (softbit_out_valid !== softbit_valid_log[slot])
          fail($sformatf("softbit_out_valid is %b, input three cycles earlier was %b", softbit_out_valid,
                         softbit_valid_log[slot]));
        if (softbit_out_data !== softbit_data_log[slot])
          fail("softbit_out_data differs from the input three cycles earlier");
      end else if (softbit_out_valid === 1'b1) begin
        if (!softbit_valid_log[slot] || softbit_out_data !== softbit_data_log[slot])
          fail("softbit word delivered near a reset that was never sent");
      end
    end

    // window_done
    check_done(cycle, sampled_done);
    if (free_windows && sampled_done === 1'b1)
      free_done.push_back(cycle);

    // phase start requested by a write or a reset
    if (anchor_request) begin
      anchor_request = 1'b0;
      phase = requested_phase;
      anchor = cycle + 1;
      first_valid[phase] = NEVER;
      sync_state = SYNC_WAIT;
      engine_mode = ENGINE_LEADIN;
      current_window = 0;
      next_start = NEVER;
      for (int k = 0; k < MAX_WINDOWS; k++)
        window_checked[phase][k] = 1'b0;
    end

    // tap word for the next input cycle
    m = cycle + 1;
    if (sync_state == SYNC_LOCKED && m == next_start)
      open_window(m);
    valid = 1'b0;
    word = '0;
    case (engine_mode)
      ENGINE_LEADIN: begin
        if (m == anchor)
          gen_start(leadin_stream[phase]);
        gen_step(valid, word);
        if (valid && first_valid[phase] == NEVER)
          first_valid[phase] = m;
      end
      ENGINE_ALIGNED: gen_step(valid, word);
      default: begin
        for (int b = 0; b < TAP_BITS; b += 32)
          word[b +: 32] = junk();
        valid = engine_mode == ENGINE_JUNK || (free_threshold > 0 && (junk() & 32'd255) < free_threshold);
      end
    endcase
    if (tap_hold_low)
      valid = 1'b0;
    tap_valid <= valid;
    tap_data <= word;
    valid_total += int'(valid);
    valid_prefix[m % LOG_SIZE] = valid_total;

    // soft-bit word for the next input cycle
    for (int b = 0; b < SOFTBIT_BITS; b += 32)
      data[b +: 32] = junk();
    valid = (junk() & 32'd255) < softbit_threshold;
    softbit_in_valid <= valid;
    softbit_in_data <= data;
    softbit_valid_log[m % 8] = valid;
    softbit_data_log[m % 8] = data;

    if (cfg_pending > 0 && cfg_pending < 1000)
      cfg_pending--;
  end

  // ---------------------------------------------------------------------------
  // ring transport

  logic [7:0] frame_in [FRAMES][6];
  logic [7:0] frame_out [FRAMES][6];
  int frame_length [FRAMES];
  bit frame_forward [FRAMES];
  bit frame_sampled [FRAMES];
  bit frame_returned [FRAMES];
  bit frame_lost [FRAMES];
  bit frame_anchor [FRAMES];
  longint frame_start [FRAMES];
  longint frame_last [FRAMES];
  longint frame_last_clk [FRAMES];
  realtime frame_last_time [FRAMES];
  int frame_next = 0;
  int send_queue [$];
  int drive_frame = -1;
  int drive_byte = 0;
  bit log_forward [RING_LOG];
  int log_frame [RING_LOG];
  int log_byte [RING_LOG];
  longint ring_ok_from = NEVER;
  bit ring_need_idle = 1'b1;
  longint ring_judge_from = NEVER;
  longint ring_dontcare_until = -1;
  bit ring_locked = 1'b0;
  longint ring_fall = 1;
  longint ring_rise = NEVER;

  always @(posedge ring_clk) begin
    int slot;
    int old;
    int id;
    int entry;
    ring_cycle = ring_cycle + 1;
    ring_edge_time = $realtime;

    // the byte the ring samples at this edge
    slot = int'(ring_cycle % RING_LOG);
    log_forward[slot] = 1'b0;
    log_frame[slot] = -1;

    // After a ring reset a node drops bytes until it sees an idle cycle once
    // it is surely out of reset, so a frame in a back-to-back run is dropped.
    if (!ring_in_valid && ring_cycle + 1 >= ring_ok_from)
      ring_need_idle = 1'b0;
    if (ring_in_valid && drive_frame >= 0) begin
      id = drive_frame;
      if (drive_byte == 0) begin
        frame_start[id] = ring_cycle;
        frame_forward[id] = ring_cycle >= ring_ok_from && !ring_need_idle && !frame_lost[id];
      end
      log_forward[slot] = frame_forward[id] && !frame_lost[id];
      log_frame[slot] = id;
      log_byte[slot] = drive_byte;
      if (drive_byte == frame_length[id] - 1) begin
        frame_sampled[id] = 1'b1;
        frame_last[id] = ring_cycle;
        frame_last_clk[id] = cycle;
        frame_last_time[id] = $realtime;
        if (frame_anchor[id])
          anchor_request = 1'b1;
      end
    end

    // the byte leaving now entered RING_LATENCY edges ago
    if (ring_cycle >= ring_judge_from && ring_cycle > ring_dontcare_until) begin
      old = int'((ring_cycle - RING_LATENCY) % RING_LOG);
      if (ring_out_valid !== log_forward[old]) begin
        fail($sformatf("ring_out_valid is %b, expected %b from the byte %0d ring cycles earlier", ring_out_valid,
                       log_forward[old], RING_LATENCY));
      end else if (log_forward[old]) begin
        id = log_frame[old];
        frame_out[id][log_byte[old]] = ring_out_data;
        if (log_byte[old] == frame_length[id] - 1)
          frame_returned[id] = 1'b1;
      end
    end

    // next byte
    drive_frame = -1;
    if (send_queue.size() > 0) begin
      entry = send_queue.pop_front();
      if (entry >= 0) begin
        drive_frame = entry / 8;
        drive_byte = entry % 8;
      end
    end
    ring_in_valid <= drive_frame >= 0;
    ring_in_data <= drive_frame >= 0 ? frame_in[drive_frame][drive_byte] : 8'(junk());
  end

  task automatic ring_lock();
    while (ring_locked)
      @(posedge ring_clk);
    ring_locked = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_locked = 1'b0;
  endtask

  // queue one frame; length below 6 cuts it
  task automatic ring_send(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                           input int length, input int idle_after, input bit is_anchor, output int id);
    id = frame_next;
    frame_next = (frame_next + 1) % FRAMES;
    frame_in[id][0] = header;
    frame_in[id][1] = address;
    for (int b = 0; b < 4; b++)
      frame_in[id][2 + b] = data[8 * b +: 8];
    for (int b = 0; b < 6; b++)
      frame_out[id][b] = 8'hxx;
    frame_length[id] = length;
    frame_forward[id] = 1'b0;
    frame_sampled[id] = 1'b0;
    frame_returned[id] = 1'b0;
    frame_lost[id] = 1'b0;
    frame_anchor[id] = is_anchor;
    for (int b = 0; b < length; b++)
      send_queue.push_back(id * 8 + b);
    for (int b = 0; b < idle_after; b++)
      send_queue.push_back(-1);
  endtask

  // wait for a frame to come back; returned is 0 for a frame that the ring drops
  task automatic ring_wait(input int id, output bit returned);
    int waited;
    waited = 0;
    while (!frame_sampled[id] && !frame_lost[id] && waited < 4000) begin
      @(posedge ring_clk);
      waited++;
    end
    waited = 0;
    while (frame_forward[id] && !frame_lost[id] && !frame_returned[id] && waited < 4 * RING_LATENCY) begin
      @(posedge ring_clk);
      waited++;
    end
    returned = frame_returned[id];
    if (!frame_sampled[id] && !frame_lost[id])
      fail("bench: a ring frame was never sent");
  endtask

  // header that leaves the ring, from the header that entered it
  function automatic logic [7:0] header_after(logic [7:0] header, bit error);
    logic [7:0] result;
    result = header;
    if (header[3:0] >= 4'd9) begin
      result[3:0] = header[3:0] - 4'd9;
    end else begin
      result[3:0] = 4'd0;
      if (!header[5]) begin
        result[5] = 1'b1;
        result[6] = error;
      end
    end
    return result;
  endfunction

  function automatic bit register_exists(int hop, int address);
    return hop == 0 ? address <= REG_POWER_PHASE : address == 0;
  endfunction

  function automatic bit register_writable(int hop, int address);
    if (hop != 0)
      return saturating && address == 0;
    return address == REG_CONTROL || address == REG_WINDOW_LENGTH;
  endfunction

  // check a frame that came back, against the rules of every node
  task automatic ring_check(input int id, output logic [31:0] data_out);
    logic [7:0] header;
    logic [7:0] address;
    logic [31:0] data;
    logic [7:0] expected;
    bit error;
    bit taken;
    header = frame_in[id][0];
    address = frame_in[id][1];
    data = {frame_in[id][5], frame_in[id][4], frame_in[id][3], frame_in[id][2]};
    data_out = {frame_out[id][5], frame_out[id][4], frame_out[id][3], frame_out[id][2]};
    if (!frame_returned[id]) begin
      fail($sformatf("ring frame (header 0x%02h address 0x%02h) did not come back", header, address));
      return;
    end
    taken = header[3:0] <= 4'd8 && !header[5];
    error = !register_exists(int'(header[3:0]), int'(address)) ||
            (header[4] && !register_writable(int'(header[3:0]), int'(address)));
    expected = header_after(header, error);
    if (frame_out[id][0] !== expected)
      fail($sformatf("ring header 0x%02h came back as 0x%02h, expected 0x%02h (address 0x%02h)", header,
                     frame_out[id][0], expected, address));
    if (frame_out[id][1] !== address)
      fail($sformatf("ring address byte 0x%02h came back as 0x%02h", address, frame_out[id][1]));
    if ((!taken || header[4]) && data_out !== data)
      fail($sformatf("ring data 0x%08h of a frame that no node reads came back as 0x%08h", data, data_out));
    if (taken && !header[4] && error && data_out !== 32'h0)
      fail($sformatf("read of unused address 0x%02h at hop %0d returned 0x%08h", address, header[3:0], data_out));
  endtask

  // one frame on its own
  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                            input bit is_anchor, output logic [31:0] data_out, output logic [7:0] header_out);
    int id;
    bit returned;
    ring_lock();
    ring_send(header, address, data, 6, 1, is_anchor, id);
    ring_wait(id, returned);
    ring_unlock();
    ring_check(id, data_out);
    header_out = frame_out[id][0];
  endtask

  task automatic reg_read(input int hop, input int address, output logic [31:0] value);
    logic [7:0] header_out;
    ring_frame({4'b0000, 4'(hop)}, 8'(address), 32'hdead_beef, 1'b0, value, header_out);
  endtask

  task automatic check_reg(input int hop, input int address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(hop, address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h at hop %0d reads 0x%08h, expected 0x%08h", address, hop, value, expected));
  endtask

  function automatic int clamp_length(logic [31:0] value);
    if (value < WINDOW_MIN)
      return WINDOW_MIN;
    if (value > WINDOW_MAX)
      return WINDOW_MAX;
    return int'(value);
  endfunction

  // register write; CONTROL and WINDOW_LENGTH update the expected configuration
  task automatic reg_write(input int hop, input int address, input logic [31:0] value, input bit is_anchor = 1'b0);
    logic [7:0] header_out;
    logic [31:0] data_out;
    bit config_write;
    config_write = hop == 0 && register_writable(hop, address);
    if (config_write)
      cfg_pending = 1000;
    ring_frame({4'b0001, 4'(hop)}, 8'(address), value, is_anchor, data_out, header_out);
    if (config_write) begin
      if (address == REG_CONTROL)
        ring_enable = value[0];
      else
        ring_length = clamp_length(value);
      cfg_enable = ring_enable;
      cfg_length = ring_length;
      cfg_pending = 80;
    end
  endtask

  // ---------------------------------------------------------------------------
  // resets

  function automatic void on_core_fall();
    core_fall = cycle + 1;
    core_rise = NEVER;
    done_free_until = cycle + 9;
    done_expect.delete();
    done_window.delete();
    done_phase.delete();
    sync_state = SYNC_NONE;
    engine_mode = ENGINE_JUNK;
    next_start = NEVER;
    core_window_count = 0;
  endfunction

  function automatic void on_ring_fall();
    ring_fall = ring_cycle + 1;
    ring_rise = NEVER;
    ring_ok_from = NEVER;
    ring_dontcare_until = ring_cycle + 8;
    ring_need_idle = 1'b1;
    for (int e = 0; e < RING_LOG; e++)
      log_forward[e] = 1'b0;
    for (int id = 0; id < FRAMES; id++)
      if (!frame_returned[id])
        frame_lost[id] = 1'b1;
    ring_enable = 1'b0;
    ring_length = WINDOW_MIN;
    cfg_pending = 1000;
  endfunction

  function automatic void on_ring_rise();
    ring_rise = ring_cycle + 1;
    ring_ok_from = ring_cycle + 7;
    cfg_enable = 1'b0;
    cfg_length = WINDOW_MIN;
    cfg_pending = 120;
  endfunction

  // reset edges fall and rise at a negative clock edge, so cycles count cleanly
  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    on_core_fall();
  endtask

  task automatic core_reset_end(input int next_phase = -1);
    @(negedge clk);
    rst_n = 1'b1;
    core_rise = cycle + 1;
    core_rise_time = $realtime;
    if (next_phase >= 0) begin
      requested_phase = next_phase;
      anchor_request = 1'b1;
    end
  endtask

  task automatic core_reset(input real length_ns, input int next_phase = -1);
    core_reset_begin();
    #(length_ns);
    core_reset_end(next_phase);
  endtask

  task automatic ring_reset_begin();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    on_ring_fall();
  endtask

  task automatic ring_reset_end();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    on_ring_rise();
  endtask

  task automatic ring_reset(input real length_ns);
    ring_reset_begin();
    #(length_ns);
    ring_reset_end();
  endtask

  task automatic both_reset(input real length_ns);
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    on_core_fall();
    on_ring_fall();
    #(length_ns);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        core_rise = cycle + 1;
        core_rise_time = $realtime;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        on_ring_rise();
      end
    join
  endtask

  // wait until a ring frame may start after the last ring reset
  task automatic wait_ring_ready();
    while (ring_cycle + 2 < ring_ok_from)
      @(negedge ring_clk);
  endtask

  // start of a run: both resets from the power-on state; hold_core leaves the core in reset
  task automatic power_on(input real length_ns, input bit hold_core = 1'b0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall = 1;
    ring_fall = 1;
    judge_core_from = 11;
    ring_judge_from = 6;
    ring_dontcare_until = 8;
    #(length_ns);
    fork
      begin
        if (!hold_core) begin
          @(negedge clk);
          rst_n = 1'b1;
          core_rise = cycle + 1;
          core_rise_time = $realtime;
        end
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        on_ring_rise();
      end
    join
    wait_ring_ready();
  endtask

  // ---------------------------------------------------------------------------
  // register file activity

  // A tap word of cycle c is read from its bank at clk edge c + 7 (P0 to P5,
  // then B0 drives the read) and written at c + 9 (end of B2).
  localparam int BANK_READ_DELAY = 7;
  localparam int BANK_WRITE_DELAY = 9;
  localparam int DRAIN_BINS = 27;
  localparam int LANES_ALL = 32;

  longint activity_clock [LOG_SIZE];
  longint activity_read [LOG_SIZE];
  longint activity_write [LOG_SIZE];

  // log the counts after each clk edge, once every model has counted it
  always @(negedge clk) begin
    activity_clock[int'(cycle % LOG_SIZE)] = nse_regfile_activity::clock_edges;
    activity_read[int'(cycle % LOG_SIZE)] = nse_regfile_activity::read_enables;
    activity_write[int'(cycle % LOG_SIZE)] = nse_regfile_activity::write_enables;
  end

  // valid tap cycles first..last of window k that write the lane's bin, so
  // none from the cycle of a saturating overflow on
  function automatic longint lane_writes(int p, int k, int lane, longint first, longint last);
    longint stop;
    if (first < win_start[p][k])
      first = win_start[p][k];
    if (last > win_end[p][k])
      last = win_end[p][k];
    stop = last;
    if (window_overflow_cycle[p][k][lane] >= 0 && win_start[p][k] + window_overflow_cycle[p][k][lane] - 1 < stop)
      stop = win_start[p][k] + window_overflow_cycle[p][k][lane] - 1;
    if (stop < first)
      return 0;
    return longint'(valid_between(first, stop));
  endfunction

  // Count the clock edges, read enables and write enables of all 64 register
  // files over the clk edges that read window k's symbols, and compare them
  // with the drain of window k-1 and the accumulation of window k.
  task automatic check_activity(int p, int k);
    longint first;
    longint last;
    longint length;
    longint trailing;
    longint expected [3];
    longint got [3];
    string where;
    where = $sformatf("phase %0d window %0d", p, k);
    if (k < 1 || win_end[p][k - 1] + 1 != win_start[p][k])
      return;
    first = win_start[p][k] + BANK_READ_DELAY;
    last = win_end[p][k] + BANK_READ_DELAY;
    length = win_end[p][k] - win_start[p][k] + 1;
    expected[0] = 0;
    expected[1] = LANES_ALL * (longint'(valid_between(win_start[p][k], win_end[p][k])) + DRAIN_BINS);
    expected[2] = 0;
    for (int lane = 0; lane < LANES_ALL; lane++) begin
      trailing = lane_writes(p, k - 1, lane, win_start[p][k] - 2, win_start[p][k] - 1);
      expected[0] += length + DRAIN_BINS + 2 + trailing;
      expected[2] += trailing + lane_writes(p, k, lane, win_start[p][k], win_end[p][k] - 2) + DRAIN_BINS;
    end
    got[0] = activity_clock[int'(last % LOG_SIZE)] - activity_clock[int'((first - 1) % LOG_SIZE)];
    got[1] = activity_read[int'(last % LOG_SIZE)] - activity_read[int'((first - 1) % LOG_SIZE)];
    got[2] = activity_write[int'(last % LOG_SIZE)] - activity_write[int'((first - 1) % LOG_SIZE)];
    expect_value({where, " register file clock edges"}, got[0], expected[0]);
    expect_value({where, " register file read enables"}, got[1], expected[1]);
    expect_value({where, " register file write enables"}, got[2], expected[2]);
    note($sformatf("%s register files: %0d clock edges, %0d reads, %0d writes", where, got[0], got[1], got[2]));
  endtask

  // ---------------------------------------------------------------------------
  // result checks

  function automatic string result_name(int r);
    case (r)
      0: return "SYMBOL_COUNT";
      1: return "no_fit";
      2: return "ASE_FLOOR";
      3: return "NLI_AMPLITUDE";
      4: return "NLI_PHASE";
      5: return "POWER_AMPLITUDE";
      default: return "POWER_PHASE";
    endcase
  endfunction

  // model results of a window, when the cases give them
  function automatic bit expected_results(int p, int k, output int values [RESULTS]);
    int row;
    if (k <= 1 && leadin_stream[p] >= 0) begin
      if (!offset_ok[p])
        return 1'b0;
      row = phase_offset[p] - leadin_low[p];
      if (!table_known[p][row][k])
        return 1'b0;
      for (int r = 0; r < RESULTS; r++)
        values[r] = table_value[p][row][k][r];
      return 1'b1;
    end
    if (window_stream[p][k] >= 0) begin
      for (int r = 0; r < RESULTS; r++)
        values[r] = window_value[p][k][r];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic read_results(output int values [RESULTS], output int count_before, output int count_after,
                              output int status);
    logic [31:0] value;
    reg_read(0, REG_WINDOW_COUNT, value);
    count_before = int'(value);
    reg_read(0, REG_STATUS, value);
    status = int'(value);
    values[1] = int'(value[0]);
    reg_read(0, REG_SYMBOL_COUNT, value);
    values[0] = int'(value);
    for (int r = 2; r < RESULTS; r++) begin
      reg_read(0, REG_ASE_FLOOR + r - 2, value);
      values[r] = int'(value);
    end
    reg_read(0, REG_WINDOW_COUNT, value);
    count_after = int'(value);
  endtask

  task automatic check_window_results(int p, int k, int count, realtime done_time, longint done_cycle);
    int expected [RESULTS];
    int got [RESULTS];
    int symbols;
    int count_before;
    int count_after;
    int status;
    bit known;
    longint last;
    string where;
    where = $sformatf("phase %0d window %0d", p, k);
    symbols = 32 * valid_between(win_start[p][k], win_end[p][k]);
    known = expected_results(p, k, expected);
    if (known && expected[0] != symbols)
      fail($sformatf("bench: %s has %0d symbols in the cases and %0d driven", where, expected[0], symbols));
    if (!known && symbols == 0) begin
      known = 1'b1;
      expected = '{0, 1, 0, 0, 0, 0, 0};
    end

    // let the copy reach the ring registers
    while ($realtime < done_time + 4.0 * ring_period_ns + 4.0 * period_ns + 1.0)
      @(posedge ring_clk);
    read_results(got, count_before, count_after, status);
    expect_value({where, " WINDOW_COUNT"}, count_before, count);
    expect_value({where, " WINDOW_COUNT read last"}, count_after, count);
    expect_value({where, " STATUS"}, status, 2 + got[1]);
    expect_value({where, " SYMBOL_COUNT against the driven valid cycles"}, got[0], symbols);
    if (known) begin
      for (int r = 0; r < RESULTS; r++)
        expect_value({where, " ", result_name(r)}, got[r], expected[r]);
      last_results = expected;
    end else begin
      last_results = got;
    end
    last_window_count = count;
    check_activity(p, k);
    note($sformatf("%s checked: N %0d no_fit %0d ASE %0d NLI %0d %0d power %0d %0d", where, got[0], got[1], got[2],
                   got[3], got[4], got[5], got[6]));
    if (!known)
      note($sformatf("%s has no model results, so only its counts were checked", where));

    // figures, with the first window's end found from its symbol count
    if (report_figures && k == 0 && first_valid[p] > win_start[p][0] && first_valid[p] != NEVER) begin
      last = first_valid[p] + got[0] / 32 - 1;
      $display("FIGURE fit_cycles %0d", done_cycle - last);
      expect_value("cycles from the last tap cycle to window_done", done_cycle - last, FIT_LATENCY);
    end
    if (report_figures && k == 2)
      $display("FIGURE symbols_per_cycle %0.3f", real'(got[0]) / real'(win_end[p][k] - win_start[p][k] + 1));
  endtask

  initial begin : results_checker
    int p;
    int k;
    int count;
    realtime at;
    longint done_cycle;
    forever begin
      while (checks_waiting == 0)
        @(posedge clk);
      checker_busy = 1'b1;
      p = check_phase.pop_front();
      k = check_window.pop_front();
      count = check_count_expected.pop_front();
      at = check_time.pop_front();
      done_cycle = check_done_cycle.pop_front();
      checks_waiting--;
      check_window_results(p, k, count, at, done_cycle);
      window_checked[p][k] = 1'b1;
      checker_busy = checks_waiting != 0;
    end
  end

  // ---------------------------------------------------------------------------
  // sequence helpers

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint at);
    while (cycle < at)
      @(negedge clk);
  endtask

  task automatic wait_window(int p, int k);
    while (!window_checked[p][k])
      @(negedge clk);
  endtask

  task automatic wait_lock(int p);
    while (!(phase == p && sync_state == SYNC_LOCKED))
      @(negedge clk);
  endtask

  task automatic wait_checker_idle();
    while (checker_busy || checks_waiting != 0)
      @(negedge clk);
  endtask

  // wait until every window that ended has been reported and checked
  task automatic drain_checks();
    while (done_expect.size() > 0 || checks_waiting != 0 || checker_busy)
      @(negedge clk);
  endtask

  // write the length, then the enable, whose last byte anchors the phase's stream
  task automatic enable_phase(int p, int length, bit write_length = 1'b1);
    drain_checks();
    if (write_length)
      reg_write(0, REG_WINDOW_LENGTH, length);
    requested_phase = p;
    reg_write(0, REG_CONTROL, 1, 1'b1);
  endtask

  // check that no window_done comes for a while
  task automatic expect_quiet(longint cycles);
    longint deadline;
    deadline = cycle + cycles;
    if (done_expect.size() != 0)
      fail("bench: a window is still expected while the block should be idle");
    wait_until_cycle(deadline);
  endtask

  task automatic check_results_cleared();
    check_reg(0, REG_WINDOW_COUNT, 0);
    check_reg(0, REG_STATUS, 0);
    check_reg(0, REG_SYMBOL_COUNT, 0);
    for (int address = REG_ASE_FLOOR; address <= REG_POWER_PHASE; address++)
      check_reg(0, address, 0);
  endtask

  task automatic check_last_results(int count);
    check_reg(0, REG_WINDOW_COUNT, count);
    check_reg(0, REG_SYMBOL_COUNT, last_results[0]);
    check_reg(0, REG_STATUS, 2 + last_results[1]);
    for (int r = 2; r < RESULTS; r++)
      check_reg(0, REG_ASE_FLOOR + r - 2, last_results[r]);
  endtask

  task automatic check_partitions(logic [31:0] expected);
    for (int hop = 1; hop <= 8; hop++)
      check_reg(hop, 0, expected);
  endtask

  // read PART_STATUS at one hop while the bank clear after a core reset runs
  task automatic check_status_in_clear(input int hop, input logic [31:0] expected);
    realtime clear_end;
    realtime send_from;
    realtime sampled_at;
    int id;
    bit returned;
    logic [31:0] value;

    // The clear cannot end before 67 clk cycles after rst_n rises (3 to leave
    // reset, 64 to clear). The node at this hop samples the address byte
    // 2.5 + 2 hop ring cycles after the negative edge that queues the frame,
    // so the byte is aimed one to two ring cycles before that earliest end.
    clear_end = core_rise_time + real'(3 + CLEAR_CYCLES) * period_ns;
    send_from = clear_end - (4.5 + 2.0 * real'(hop)) * ring_period_ns;
    ring_lock();
    if ($realtime > send_from)
      fail($sformatf("bench: PART_STATUS read at hop %0d during the clear starts too late", hop));
    while ($realtime < send_from)
      @(negedge ring_clk);
    if (send_queue.size() != 0)
      fail("bench: the ring is busy at a timed read");
    sampled_at = $realtime + (2.5 + 2.0 * real'(hop)) * ring_period_ns;
    ring_send({4'b0000, 4'(hop)}, 8'h00, 32'h0, 6, 1, 1'b0, id);
    ring_wait(id, returned);
    ring_unlock();
    ring_check(id, value);
    note($sformatf("PART_STATUS at hop %0d read %0.1f ns after rst_n rose, during the bank clear", hop,
                   sampled_at - core_rise_time));
    if (value !== expected)
      fail($sformatf("PART_STATUS at hop %0d reads 0x%08h during the bank clear, expected 0x%08h", hop, value,
                     expected));
  endtask

  `include "nse_tb_runs.svh"

  // ---------------------------------------------------------------------------
  // bench state starts cleared, since gate-level runs fill every variable at random

  function automatic void clear_bench_state();
    for (int i = 0; i < MAX_STREAMS; i++) begin
      stream_seed[i] = 1;
      stream_mode[i] = 0;
      stream_rings[i] = 0;
      stream_nli[i] = 0;
      stream_history_mode[i] = 0;
      stream_threshold[i] = 0;
    end
    for (int p = 0; p < MAX_PHASES; p++) begin
      leadin_stream[p] = -1;
      leadin_length[p] = 0;
      leadin_low[p] = 0;
      leadin_high[p] = -1;
      first_valid[p] = NEVER;
      phase_offset[p] = 0;
      offset_ok[p] = 1'b0;
      for (int o = 0; o < MAX_OFFSETS; o++)
        for (int k = 0; k < 2; k++)
          table_known[p][o][k] = 1'b0;
      for (int k = 0; k < MAX_WINDOWS; k++) begin
        window_stream[p][k] = -1;
        window_length[p][k] = 0;
        win_start[p][k] = 0;
        win_end[p][k] = 0;
        window_checked[p][k] = 1'b0;
        window_overflow[p][k] = '0;
        for (int lane = 0; lane < 32; lane++)
          window_overflow_cycle[p][k][lane] = -1;
      end
    end
    for (int i = 0; i < LOG_SIZE; i++)
      valid_prefix[i] = 0;
    for (int i = 0; i < 8; i++) begin
      softbit_valid_log[i] = 1'b0;
      softbit_data_log[i] = '0;
    end
    for (int i = 0; i < RING_LOG; i++) begin
      log_forward[i] = 1'b0;
      log_frame[i] = -1;
      log_byte[i] = 0;
    end
    for (int id = 0; id < FRAMES; id++) begin
      frame_length[id] = 0;
      frame_forward[id] = 1'b0;
      frame_sampled[id] = 1'b0;
      frame_returned[id] = 1'b1;
      frame_lost[id] = 1'b0;
      frame_anchor[id] = 1'b0;
    end
    for (int r = 0; r < RESULTS; r++)
      last_results[r] = 0;
    tap_hold_low = 1'b0;
    ring_need_idle = 1'b1;
    free_windows = 1'b0;
    free_threshold = 0;
    free_base = 0;
    free_done.delete();
  endfunction

  // the sweeps and flag_reset also run alone, on the cases of the run that they extend
  function automatic string cases_run(string name);
    if (name == "ring_reset_sweep")
      return "ring_reset";
    if (name == "reset_pair_sweep")
      return "reset_min";
    if (name == "flag_reset")
      return "saturate";
    return name;
  endfunction

  // ---------------------------------------------------------------------------
  // main

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #1.3711;
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    saturating = $test$plusargs("revision=saturating");
    if (!$value$plusargs("cases=%s", case_path))
      case_path = {"tests/cases/", cases_run(test_name), ".txt"};
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clear_bench_state();
    reset_min_ns = 4.0 * ring_period_ns > 16.0 * period_ns ? 4.0 * ring_period_ns : 16.0 * period_ns;
    note($sformatf("clk %0.3f ns, ring_clk %0.1f ns, LAGS %0d, %s revision", period_ns, ring_period_ns, LAGS,
                   saturating ? "saturating" : "base"));
    load_cases(case_path);
    case (test_name)
      "workload": run_workload();
      "gaps": run_windows(12);
      "forward": run_windows(9);
      "core_reset": run_core_reset();
      "ring_reset": begin
        run_ring_reset();
        ring_reset_sweep();
      end
      "reset_min": begin
        run_reset_min();
        reset_pair_sweep();
      end
      "ring_reset_sweep": begin
        power_on(50.0);
        ring_reset_sweep();
      end
      "reset_pair_sweep": begin
        power_on(50.0);
        reset_pair_sweep();
      end
      "long": run_long();
      "empty": run_windows(11);
      "fullscale": run_windows(5);
      "softbit": run_softbit();
      "ring": run_ring();
      "collide": run_collide();
      "saturate": begin
        run_saturate();
        flag_reset_after_saturate();
      end
      "flag_reset": run_flag_reset();
      default: fail({"unknown test ", test_name});
    endcase
    drain_checks();
    wait_cycles(20);
    if (errors == 0) begin
      note("done");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
