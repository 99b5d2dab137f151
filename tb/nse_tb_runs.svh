// Testbench runs

  // write the enable 0 in window k of phase p, so that k is the last window
  task automatic stop_after(int p, int k);
    while (!(phase == p && sync_state == SYNC_LOCKED && current_window >= k))
      @(negedge clk);
    wait_until_cycle(win_start[p][k] + 1700);
    reg_write(0, REG_CONTROL, 0);
  endtask

  // windows of phase 0 up to the last one in the cases
  task automatic run_windows(int last);
    cycle_limit = 2 + (last + 3) * WINDOW_MIN * 3 / 2;
    power_on(50.0);
    enable_phase(0, WINDOW_MIN);
    stop_after(0, last);
    wait_window(0, last);
  endtask

  task automatic run_workload();
    report_figures = 1'b1;
    run_windows(5);
  endtask

  // Window 2 puts two X lanes on one bin in most cycles, so their counts
  // pass 65,535 and wrap while N still counts every accepted tap cycle.
  task automatic run_long();
    cycle_limit = 290000;
    power_on(50.0);
    enable_phase(0, WINDOW_MIN);
    wait_lock(0);
    note("window 2 at the longest length, with wrapping bin counts");
    reg_write(0, REG_WINDOW_LENGTH, WINDOW_MAX);
    stop_after(0, 2);
    wait_window(0, 2);
  endtask

  // core reset alone, after an even and then an odd number of configuration writes
  task automatic run_core_reset();
    cycle_limit = 150000;
    power_on(50.0);
    enable_phase(0, WINDOW_MIN);
    wait_window(0, 2);
    wait_until_cycle(win_start[0][3] + 1800);
    wait_checker_idle();

    // reset in mid-window, with reads while it is held
    note("core reset after two configuration writes");
    core_reset_begin();
    wait_cycles(40);
    check_last_results(3);
    check_reg(0, REG_CONTROL, 1);
    check_partitions(1);
    wait_until_cycle(core_fall + 300);
    core_reset_end(1);

    // a ring frame in the first cycle after the reset
    check_reg(0, REG_CONTROL, 1);
    check_reg(0, REG_WINDOW_LENGTH, WINDOW_MIN);
    wait_until_cycle(core_rise + 200);
    check_results_cleared();
    check_partitions(1);
    wait_window(1, 1);

    // a third write makes the count odd; it applies from window 3
    wait_until_cycle(win_start[1][2] + 1800);
    reg_write(0, REG_WINDOW_LENGTH, 4352);
    wait_window(1, 3);
    wait_until_cycle(win_start[1][4] + 1800);
    wait_checker_idle();
    note("core reset after three configuration writes");
    core_reset(40 * period_ns, 2);
    check_reg(0, REG_CONTROL, 1);
    check_reg(0, REG_WINDOW_LENGTH, 4352);
    wait_until_cycle(core_rise + 200);
    check_results_cleared();

    // Hold tap_valid low from mid-window through the reset, so that the lag
    // sums of window 2 are cleared by the reset alone and not by a symbol.
    wait_window(2, 1);
    wait_until_cycle(win_start[2][2] + 1800);
    wait_checker_idle();
    note("core reset held while tap_valid is low");
    tap_hold_low = 1'b1;
    wait_cycles(20);
    core_reset_begin();
    wait_cycles(40);
    core_reset_end(3);
    tap_hold_low = 1'b0;
    wait_until_cycle(core_rise + 200);
    check_results_cleared();
    stop_after(3, 1);
    wait_window(3, 1);
  endtask

  // ring reset alone in mid-window: the window completes and no other starts
  task automatic ring_reset_in_window(int p);
    int in_flight;
    int during;
    int cut;
    bit returned;
    logic [31:0] status;
    wait_window(p, 2);
    wait_until_cycle(win_start[p][3] + 1800);
    wait_checker_idle();
    note("ring reset alone");
    ring_lock();

    // a frame in flight is lost, one sent in reset is dropped, one cut by its end is dropped whole
    ring_send({4'b0000, 4'd8}, 8'h00, 32'h0, 6, 1, 1'b0, in_flight);
    repeat (8) @(negedge ring_clk);
    ring_reset_begin();
    ring_send({4'b0000, 4'd0}, REG_ID, 32'h0, 6, 1, 1'b0, during);
    repeat (10) @(negedge ring_clk);
    ring_send({4'b0000, 4'(p)}, p == 0 ? 8'(REG_ID) : 8'h00, 32'h0, 6, 1, 1'b0, cut);
    @(negedge ring_clk);
    ring_reset_end();
    ring_wait(in_flight, returned);
    if (returned)
      fail("a frame in flight at a ring reset came back");
    ring_wait(during, returned);
    if (returned)
      fail("a frame sent during a ring reset came back");
    ring_wait(cut, returned);
    if (returned)
      fail("a frame cut by the end of a ring reset came back");
    ring_unlock();

    // a frame in the first cycle after the reset ends
    wait_ring_ready();
    check_reg(0, REG_CONTROL, 0);
    check_reg(0, REG_WINDOW_LENGTH, WINDOW_MIN);

    // Read hop 1 as well. Its status may not have been copied back yet, so
    // only the unused bits are checked here.
    reg_read(1, 0, status);
    if (status[31:1] !== '0)
      fail($sformatf("PART_STATUS at hop 1 reads 0x%08h after a ring reset", status));
    wait_cycles(200);
    check_last_results(last_window_count);
    check_partitions(1);

    // the core loads enable 0: window 3 completes and no window follows
    wait_window(p, 3);
    drain_checks();
    expect_quiet(WINDOW_MIN + FIT_LATENCY + 300);
  endtask

  localparam int TRAIN = 10;

  // Ring reset pulsed in a run of back-to-back frames, with its end placed
  // shift bytes further on in each call, so that over six calls the nodes
  // leave reset on every byte of a frame. The bytes repeat a write header and
  // the CONTROL and WINDOW_LENGTH addresses, so a misaligned frame would
  // write one of them.
  task automatic ring_reset_in_train(int shift);
    int train [TRAIN];
    int after [5];
    int length;
    longint first_byte;
    longint rise_at;
    bit returned;
    logic [31:0] value;
    length = WINDOW_MIN + 256 * (shift + 1);
    note($sformatf("ring reset in back-to-back frames, ending near byte %0d", 12 + shift));
    ring_lock();

    // queue the first half of the train
    @(negedge ring_clk);
    first_byte = ring_cycle + 2;
    for (int f = 0; f < TRAIN / 2; f++)
      send_train_frame(f, 0, train[f]);

    // pulse the reset for five ring cycles
    rise_at = first_byte + 12 + shift;
    while (ring_cycle < rise_at - 6)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    on_ring_fall();
    while (ring_cycle < rise_at - 1)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    on_ring_rise();

    // The second half follows with no idle cycle, then one idle cycle and
    // back-to-back frames that must be taken: reads of both registers that
    // the train writes, a write and two reads.
    for (int f = TRAIN / 2; f < TRAIN; f++)
      send_train_frame(f, f == TRAIN - 1 ? 1 : 0, train[f]);
    ring_send({4'b0000, 4'd0}, REG_WINDOW_LENGTH, 32'h0, 6, 0, 1'b0, after[0]);
    ring_send({4'b0000, 4'd0}, REG_CONTROL, 32'h0, 6, 0, 1'b0, after[1]);
    ring_send({4'b0001, 4'd0}, REG_WINDOW_LENGTH, length, 6, 0, 1'b0, after[2]);
    ring_send({4'b0000, 4'd0}, REG_WINDOW_LENGTH, 32'h0, 6, 0, 1'b0, after[3]);
    ring_send({4'b0000, 4'd0}, REG_ID, 32'h0, 6, 1, 1'b0, after[4]);
    foreach (train[f]) begin
      ring_wait(train[f], returned);
      if (returned)
        fail($sformatf("frame %0d of a back-to-back run cut by a ring reset came back", f));
    end
    foreach (after[f])
      ring_wait(after[f], returned);
    ring_unlock();
    ring_length = length;
    cfg_length = length;

    // no cut byte wrote a register, and frames after the idle cycle are taken
    ring_check(after[0], value);
    expect_value("WINDOW_LENGTH after a ring reset in back-to-back frames", value, WINDOW_MIN);
    ring_check(after[1], value);
    expect_value("CONTROL after a ring reset in back-to-back frames", value, 0);
    ring_check(after[2], value);
    ring_check(after[3], value);
    expect_value("WINDOW_LENGTH read back-to-back after its write", value, length);
    ring_check(after[4], value);
    expect_value("ID read back-to-back after a ring reset", value, BLOCK_ID);
    check_reg(0, REG_WINDOW_LENGTH, length);
  endtask

  // one frame of the train, a CONTROL write with enable set or a length write
  task automatic send_train_frame(input int index, input int idle_after, output int id);
    if (index % 2 == 0)
      ring_send(8'h10, REG_WINDOW_LENGTH, 32'h0210_0210, 6, idle_after, 1'b0, id);
    else
      ring_send(8'h10, REG_CONTROL, 32'h0301_1003, 6, idle_after, 1'b0, id);
  endtask

  task automatic run_ring_reset();
    cycle_limit = 120000;
    power_on(50.0);
    for (int shift = 0; shift < 6; shift++)
      ring_reset_in_train(shift);
    wait_cycles(200);
    check_partitions(1);
    note("ring reset after two configuration writes");
    enable_phase(0, WINDOW_MIN);
    ring_reset_in_window(0);
    note("ring reset after one configuration write");
    enable_phase(1, WINDOW_MIN, 1'b0);
    ring_reset_in_window(1);
    enable_phase(2, 4352);
    stop_after(2, 1);
    wait_window(2, 1);
  endtask

  // resets at their minimum length, placed around a ring-to-core configuration write
  task automatic run_reset_min();
    int id;
    bit returned;
    logic [31:0] data;
    int length;
    int p;
    longint last_byte;
    int transfer_offsets;
    cycle_limit = 300000;
    transfer_offsets = 0;
    for (int q = 0; q < MAX_PHASES; q++)
      if (leadin_stream[q] >= 0 && leadin_low[q] > 0)
        transfer_offsets++;

    note($sformatf("both resets at %0.3f ns from the start state", reset_min_ns));
    power_on(reset_min_ns);
    enable_phase(0, WINDOW_MIN);
    wait_window(0, 1);

    // ring reset alone, from one ring cycle before the write's last byte to three after
    for (int offset = -1; offset <= 3; offset++) begin
      wait_window(0, 1 + offset + 1);
      wait_until_cycle(win_start[0][3 + offset] + 1800);
      wait_checker_idle();
      note($sformatf("ring reset %0d ring cycles from the last byte of a write", offset));
      ring_lock();
      @(negedge ring_clk);
      last_byte = ring_cycle + 7;
      cfg_pending = 1000;
      ring_send({4'b0001, 4'd0}, REG_WINDOW_LENGTH, 4352, 6, 1, 1'b0, id);
      while (ring_cycle < last_byte + offset - 1)
        @(negedge ring_clk);
      ring_rst_n = 1'b0;
      on_ring_fall();
      #(reset_min_ns);
      ring_reset_end();
      ring_wait(id, returned);
      ring_unlock();
      wait_ring_ready();
      check_reg(0, REG_ID, BLOCK_ID);
      check_reg(0, REG_CONTROL, 0);
      check_reg(0, REG_WINDOW_LENGTH, WINDOW_MIN);
      reg_write(0, REG_CONTROL, 1);
    end

    // core reset alone, from the first to the last clk cycle of the transfer
    for (int offset = 0; offset < transfer_offsets; offset++) begin
      p = 1 + offset;
      length = leadin_length[p];
      if (offset == 0) begin
        wait_window(0, 6);
        wait_until_cycle(win_start[0][7] + 1800);
      end else begin
        wait_window(p - 1, 0);
        wait_until_cycle(win_start[p - 1][1] + 1800);
      end
      wait_checker_idle();
      note($sformatf("core reset %0d clk cycles after the last byte of a write", offset + 1));
      ring_lock();
      ring_send({4'b0001, 4'd0}, REG_WINDOW_LENGTH, length, 6, 1, 1'b0, id);
      while (!frame_sampled[id])
        @(negedge clk);
      repeat (offset) @(negedge clk);
      rst_n = 1'b0;
      on_core_fall();
      #(reset_min_ns);
      core_reset_end(p);
      ring_wait(id, returned);
      ring_unlock();
      ring_check(id, data);
      ring_length = length;
      cfg_length = length;
      check_reg(0, REG_CONTROL, 1);
      check_reg(0, REG_WINDOW_LENGTH, length);
    end

    // both resets together
    for (int index = 0; index < 2; index++) begin
      p = 1 + transfer_offsets + index;
      wait_window(p - 1, 0);
      wait_until_cycle(win_start[p - 1][1] + 1800);
      wait_checker_idle();
      note("both resets together during a write");
      ring_lock();
      ring_send({4'b0001, 4'd0}, REG_WINDOW_LENGTH, 4352, 6, 1, 1'b0, id);
      while (!frame_sampled[id])
        @(negedge clk);
      repeat (2 + 5 * index) @(negedge clk);
      both_reset(reset_min_ns);
      ring_wait(id, returned);
      ring_unlock();
      wait_ring_ready();
      check_reg(0, REG_CONTROL, 0);
      check_reg(0, REG_WINDOW_LENGTH, WINDOW_MIN);
      wait_until_cycle(core_rise + 200);
      check_results_cleared();
      check_partitions(1);
      enable_phase(p, WINDOW_MIN);
    end
    stop_after(p, 1);
    wait_window(p, 1);
  endtask

  // soft-bit bus through valid patterns and resets
  task automatic run_softbit();
    cycle_limit = 20000;
    power_on(50.0);
    softbit_threshold = 256;
    wait_cycles(300);
    softbit_threshold = 0;
    wait_cycles(200);
    softbit_threshold = 128;
    wait_cycles(500);

    // valid held high through resets
    softbit_threshold = 256;
    note("core reset at its minimum length");
    core_reset(reset_min_ns);
    wait_cycles(100);
    softbit_threshold = 200;
    note("core reset of 100 cycles");
    core_reset(100 * period_ns);
    wait_cycles(300);
    note("ring reset alone");
    ring_reset(50.0);
    wait_cycles(300);
    softbit_threshold = 256;
    note("both resets");
    both_reset(reset_min_ns);
    wait_cycles(100);
    softbit_threshold = 64;
    core_reset(30 * period_ns);
    wait_cycles(1000);
    check_reg(0, REG_ID, BLOCK_ID);
  endtask

  // registers, frames and a length change in mid-window
  task automatic run_ring();
    logic [31:0] value;
    logic [7:0] header;
    int id;
    int ids [4];
    bit returned;
    int lengths [14];
    int written [14];
    int addresses [6];
    cycle_limit = 95000;

    // reset values while the core is still in reset
    power_on(50.0, 1'b1);
    note("reset values");
    check_reg(0, REG_ID, BLOCK_ID);
    check_reg(0, REG_CONTROL, 0);
    check_reg(0, REG_WINDOW_LENGTH, WINDOW_MIN);
    check_results_cleared();
    check_partitions(0);
    core_reset_end();
    check_status_in_clear(1, 0);
    wait_until_cycle(core_rise + 200);
    check_partitions(1);

    // read-write registers
    note("read and write");
    reg_write(0, REG_CONTROL, 32'hffff_fffe);
    check_reg(0, REG_CONTROL, 0);
    reg_write(0, REG_CONTROL, 32'haaaa_aaaa);
    check_reg(0, REG_CONTROL, 0);
    lengths = '{0, 1, 4095, 4096, 4097, 65536, 262143, 262144, 262145, 32'h7ffff, 32'h80000, 32'h100000,
                32'hffff_ffff, 32'h8000_1000};
    written = '{4096, 4096, 4096, 4096, 4097, 65536, 262143, 262144, 262144, 262144, 262144, 262144, 262144,
                262144};
    for (int i = 0; i < 14; i++) begin
      reg_write(0, REG_WINDOW_LENGTH, lengths[i]);
      check_reg(0, REG_WINDOW_LENGTH, written[i]);
    end
    reg_write(0, REG_WINDOW_LENGTH, WINDOW_MIN);

    // read-only registers ignore writes
    note("read-only and unused addresses");
    for (int address = 0; address <= REG_POWER_PHASE; address++)
      if (!register_writable(0, address))
        reg_write(0, address, 32'h5a5a_5a5a);
    check_reg(0, REG_ID, BLOCK_ID);
    check_results_cleared();
    for (int hop = 1; hop <= 8; hop++)
      reg_write(hop, 0, 32'hffff_ffff);
    check_partitions(1);

    // unused addresses read zero with error set and ignore writes
    addresses = '{8'h0b, 8'h0c, 8'h1f, 8'h40, 8'h80, 8'hff};
    foreach (addresses[i]) begin
      reg_read(0, addresses[i], value);
      reg_write(0, addresses[i], 32'hffff_ffff);
    end
    addresses = '{8'h01, 8'h02, 8'h0a, 8'h40, 8'h80, 8'hff};
    foreach (addresses[i]) begin
      reg_read(1 + i, addresses[i], value);
      reg_write(8 - i, addresses[i], 32'hffff_ffff);
    end
    check_reg(0, REG_CONTROL, 0);
    check_reg(0, REG_WINDOW_LENGTH, WINDOW_MIN);
    check_results_cleared();
    check_partitions(1);

    // frames that no node takes
    note("hop counts of 9 and more, acknowledged frames, reserved bit");
    for (int hop = 9; hop <= 15; hop++) begin
      ring_frame({4'b0000, 4'(hop)}, REG_ID, 32'h1234_5678, 1'b0, value, header);
      ring_frame({4'b0001, 4'(hop)}, REG_CONTROL, 32'h1, 1'b0, value, header);
    end
    ring_frame({4'b0011, 4'd0}, REG_CONTROL, 32'h1, 1'b0, value, header);
    ring_frame({4'b0011, 4'd3}, REG_WINDOW_LENGTH, 32'h5000, 1'b0, value, header);
    ring_frame({4'b0010, 4'd5}, 8'h00, 32'h0000_0077, 1'b0, value, header);
    check_reg(0, REG_CONTROL, 0);
    check_reg(0, REG_WINDOW_LENGTH, WINDOW_MIN);

    // the reserved bit passes and the frame is handled
    ring_frame({4'b1000, 4'd0}, REG_ID, 32'h0, 1'b0, value, header);
    expect_value("ID read with the reserved bit set", value, BLOCK_ID);
    ring_frame({4'b1001, 4'd0}, REG_WINDOW_LENGTH, 5000, 1'b0, value, header);
    check_reg(0, REG_WINDOW_LENGTH, 5000);

    // back-to-back frames: each read returns the write before it
    note("back-to-back frames");
    ring_lock();
    ring_send({4'b0001, 4'd0}, REG_WINDOW_LENGTH, 6000, 6, 0, 1'b0, ids[0]);
    ring_send({4'b0000, 4'd0}, REG_WINDOW_LENGTH, 0, 6, 0, 1'b0, ids[1]);
    ring_send({4'b0001, 4'd0}, REG_WINDOW_LENGTH, WINDOW_MIN, 6, 0, 1'b0, ids[2]);
    ring_send({4'b0000, 4'd0}, REG_WINDOW_LENGTH, 0, 6, 1, 1'b0, ids[3]);
    foreach (ids[i])
      ring_wait(ids[i], returned);
    ring_unlock();
    ring_check(ids[0], value);
    ring_check(ids[1], value);
    expect_value("WINDOW_LENGTH read right after a write of 6000", value, 6000);
    ring_check(ids[2], value);
    ring_check(ids[3], value);
    expect_value("WINDOW_LENGTH read right after a write of 4096", value, WINDOW_MIN);

    // a frame cut by an idle cycle is passed on and its write is not applied
    note("cut frames");
    for (int length = 2; length <= 5; length++) begin
      ring_lock();
      ring_send({4'b0001, 4'd0}, REG_WINDOW_LENGTH, 7777, length, 2, 1'b0, id);
      ring_wait(id, returned);
      ring_unlock();
      if (!returned)
        fail($sformatf("the bytes of a frame cut after %0d bytes were not passed on", length));
      check_reg(0, REG_WINDOW_LENGTH, WINDOW_MIN);
    end

    // a length change in mid-window applies from the next window
    note("length change in mid-window");
    enable_phase(0, WINDOW_MIN);
    wait_window(0, 1);
    wait_until_cycle(win_start[0][2] + 1800);
    reg_write(0, REG_WINDOW_LENGTH, 5000);
    stop_after(0, 3);
    wait_window(0, 3);
    drain_checks();
    check_reg(0, REG_CONTROL, 0);
    check_reg(0, REG_WINDOW_LENGTH, 5000);
    check_partitions(1);
    expect_quiet(WINDOW_MIN + FIT_LATENCY);
    enable_in_window();
    config_latency();
  endtask

  // enable cleared and set again in one window, a new length in the next,
  // and enable cleared in a third with a new length and enable after its end
  task automatic enable_in_window();
    int ids [2];
    bit returned;
    logic [31:0] value;
    longint last_cycle;
    note("enable cleared and set again in mid-window");
    enable_phase(1, WINDOW_MIN);
    while (!(phase == 1 && sync_state == SYNC_LOCKED && current_window >= 2))
      @(negedge clk);
    wait_until_cycle(win_start[1][2] + 1700);
    reg_write(0, REG_CONTROL, 0);
    wait_until_cycle(win_start[1][2] + 2400);
    reg_write(0, REG_CONTROL, 1);

    note("new length in mid-window");
    while (current_window < 3)
      @(negedge clk);
    wait_until_cycle(win_start[1][3] + 1700);
    reg_write(0, REG_WINDOW_LENGTH, window_length[1][4]);

    note("enable cleared in mid-window");
    while (current_window < 4)
      @(negedge clk);
    wait_until_cycle(win_start[1][4] + 1700);
    reg_write(0, REG_CONTROL, 0);

    // The length write lands a few cycles after window 4 ends and the enable
    // follows with no idle cycle, so the next window starts before the
    // results of window 4 are written.
    last_cycle = win_end[1][4];
    wait_until_cycle(last_cycle - 200);
    ring_lock();
    while (cycle < last_cycle - 32)
      @(negedge ring_clk);
    requested_phase = 2;
    ring_send({4'b0001, 4'd0}, REG_WINDOW_LENGTH, leadin_length[2], 6, 0, 1'b0, ids[0]);
    ring_send({4'b0001, 4'd0}, REG_CONTROL, 1, 6, 1, 1'b1, ids[1]);
    ring_wait(ids[0], returned);
    ring_wait(ids[1], returned);
    ring_unlock();
    if (frame_last_clk[ids[0]] <= last_cycle)
      fail($sformatf("bench: the length write landed in cycle %0d, before window 4 ended in %0d",
                     frame_last_clk[ids[0]], last_cycle));
    note($sformatf("length and enable written %0d and %0d cycles after window 4 ended",
                   frame_last_clk[ids[0]] - last_cycle, frame_last_clk[ids[1]] - last_cycle));
    ring_check(ids[0], value);
    ring_check(ids[1], value);
    ring_length = leadin_length[2];
    ring_enable = 1'b1;
    cfg_length = ring_length;
    cfg_enable = 1'b1;
    stop_after(2, 1);
    wait_window(2, 1);
    drain_checks();
    check_reg(0, REG_WINDOW_LENGTH, leadin_length[2]);
  endtask

  // ---------------------------------------------------------------------------
  // configuration latency

  localparam int LATENCY_TRIALS = 6;

  realtime latency_bound;

  function automatic realtime clk_time(longint edge_number);
    return clk_edge_time + real'(edge_number - cycle) * clk_step;
  endfunction

  function automatic realtime ring_time(longint edge_number);
    return ring_edge_time + real'(edge_number - ring_cycle) * ring_period_ns;
  endfunction

  // time from the last clk edge up to a given time
  function automatic realtime clk_phase(realtime at);
    realtime offset;
    offset = at - clk_edge_time;
    return offset - $floor(offset / clk_step) * clk_step;
  endfunction

  function automatic bit phase_near(realtime at, realtime target);
    realtime distance;
    distance = clk_phase(at) - target;
    distance = distance - $floor(distance / clk_step + 0.5) * clk_step;
    return distance >= -clk_step / (2.0 * LATENCY_TRIALS) && distance < clk_step / (2.0 * LATENCY_TRIALS);
  endfunction

  // latest ring edge whose last byte must reach the core before cycle start opens
  function automatic longint latest_edge(longint start);
    realtime deadline;
    deadline = clk_time(start - 1) - latency_bound;
    return ring_cycle + longint'($floor((deadline - ring_edge_time) / ring_period_ns));
  endfunction

  // write a top register with its last byte sampled at ring edge last
  task automatic timed_write(input int address, input logic [31:0] value, input longint last, output int id);
    bit returned;
    logic [31:0] data;
    ring_lock();
    if (ring_cycle >= last - 7)
      fail($sformatf("bench: a write aimed at ring edge %0d starts too late", last));
    while (ring_cycle < last - 7)
      @(negedge ring_clk);
    if (send_queue.size() != 0)
      fail("bench: the ring is busy at a timed write");
    ring_send({4'b0001, 4'd0}, 8'(address), value, 6, 1, 1'b0, id);
    ring_wait(id, returned);
    ring_unlock();
    ring_check(id, data);
    if (frame_last[id] != last)
      fail($sformatf("bench: a timed write reached the top at ring edge %0d, aimed at %0d", frame_last[id], last));
    if (address == REG_CONTROL)
      ring_enable = value[0];
    else
      ring_length = clamp_length(value);
    cfg_enable = ring_enable;
    cfg_length = ring_length;
  endtask

  // The core holds a written value from the clk edge that opens the first
  // cycle it affects, and that edge must lie within the bound.
  function automatic void check_effect(string what, realtime sampled, longint start);
    realtime effect;
    effect = clk_time(start - 1) - sampled;
    if (effect > latency_bound)
      fail($sformatf("%s: the first window starts in cycle %0d, which opens %0.3f ns after the last byte, %s %0.3f ns",
                     what, start, effect, "over the bound of", latency_bound));
    else if (effect <= 0.0)
      fail($sformatf("%s: the first window starts in cycle %0d, which opens %0.3f ns before the last byte", what, start,
                     -effect));
    else
      note($sformatf("%s: the first window opens %0.3f ns after the last byte", what, effect));
  endfunction

  // CONTROL written 1 while no window runs, at a chosen phase of its last
  // byte; unless keep_running, 0 is written in the first window
  task automatic enable_at_phase(input realtime target, input bit keep_running, output longint start,
                                 output longint done);
    longint last;
    longint landed;
    realtime sampled;
    int id;
    last = -1;
    for (int tries = 0; tries < 400 && last < 0; tries++) begin
      @(negedge ring_clk);
      if (phase_near(ring_time(ring_cycle + 8), target))
        last = ring_cycle + 8;
    end
    if (last < 0) begin
      fail("bench: no ring edge at the phase aimed at");
      last = ring_cycle + 8;
    end
    timed_write(REG_CONTROL, 1, last, id);
    landed = frame_last_clk[id];
    sampled = frame_last_time[id];
    if (!keep_running) begin
      wait_until_cycle(landed + 1700);
      reg_write(0, REG_CONTROL, 0);
    end

    // the first window_done after the write
    while (done_after(landed) == NEVER && cycle < landed + cfg_length + FIT_LATENCY + 400)
      @(negedge clk);
    done = done_after(landed);
    if (done == NEVER) begin
      fail("no window_done after CONTROL was written 1");
      start = NEVER;
      return;
    end
    start = done - FIT_LATENCY - ring_length + 1;
    check_effect($sformatf("CONTROL write with its last byte %0.3f ns after a clk edge", clk_phase(sampled)), sampled,
                 start);
  endtask

  // length of the window that starts in cycle start, other than previous, so
  // that the next timed write falls at the target phase
  function automatic int pick_length(longint start, int previous, realtime target);
    for (int length = WINDOW_MIN; length <= WINDOW_MIN + 1200; length++)
      if (length != previous && phase_near(ring_time(latest_edge(start + length)), target))
        return length;
    fail("bench: no window length places the next write at the phase aimed at");
    return previous == WINDOW_MIN ? WINDOW_MIN + 1 : WINDOW_MIN;
  endfunction

  // window k must end with the length written before it started
  task automatic check_window_length(int k, longint start, int length, string cause, inout longint previous_done,
                                     output bit ok);
    longint expected;
    longint found;
    expected = start + length - 1 + FIT_LATENCY;
    while (done_after(previous_done) == NEVER && cycle < expected + 200)
      @(negedge clk);
    found = done_after(previous_done);
    ok = found == expected;
    if (found == NEVER)
      fail($sformatf("window_done missing for window %0d, due in cycle %0d", k, expected));
    else if (!ok)
      fail($sformatf("window %0d is %0d cycles long, expected %0d%s (window_done in cycle %0d, not %0d)", k,
                     found - FIT_LATENCY - start + 1, length, cause, found, expected));
    else
      previous_done = found;
  endtask

  // Enable writes start a window from idle at six phases of ring_clk against
  // clk. Each length write lands on the last ring edge that meets the bound
  // before a window start, so that window must take it, and its value places
  // the next window start so that the next write falls at another phase.
  task automatic config_latency();
    longint start [LATENCY_TRIALS + 3];
    int length [LATENCY_TRIALS + 3];
    string cause [LATENCY_TRIALS + 3];
    string placed;
    longint done;
    longint last;
    realtime first_phase;
    realtime slack;
    int id;
    int k;
    bit ok;
    drain_checks();
    cycle_limit = cycle + 100000;
    latency_bound = 2.0 * ring_period_ns + 6.0 * clk_step;
    note($sformatf("configuration latency, bound %0.3f ns with clk at %0.3f ns", latency_bound, clk_step));
    free_done.delete();
    free_windows = 1'b1;
    done_free_until = NEVER;
    reg_write(0, REG_WINDOW_LENGTH, WINDOW_MIN);

    // enable from idle, one window each
    for (int trial = 0; trial < LATENCY_TRIALS - 1; trial++)
      enable_at_phase((real'(trial) + 0.5) * clk_step / LATENCY_TRIALS, 1'b0, start[0], done);

    // the last enable keeps the windows running for the length writes
    enable_at_phase((real'(LATENCY_TRIALS) - 0.5) * clk_step / LATENCY_TRIALS, 1'b1, start[0], done);
    if (start[0] == NEVER)
      return;
    length[0] = WINDOW_MIN;
    length[1] = WINDOW_MIN;
    start[1] = start[0] + length[0];
    start[2] = start[1] + length[1];
    cause[1] = "";
    for (int trial = 0; trial < LATENCY_TRIALS; trial++) begin
      k = 2 + trial;
      last = latest_edge(start[k]);
      if (trial == 0)
        first_phase = clk_phase(ring_time(last));
      slack = clk_time(start[k] - 1) - ring_time(last);
      if (slack < latency_bound || slack >= latency_bound + ring_period_ns)
        fail($sformatf("bench: the length write before window %0d leaves %0.3f ns", k, slack));
      length[k] = pick_length(start[k], length[k - 1],
                              first_phase + real'(trial + 1) * clk_step / LATENCY_TRIALS);
      start[k + 1] = start[k] + length[k];
      timed_write(REG_WINDOW_LENGTH, length[k], last, id);
      placed = $sformatf("last byte %0.3f ns after a clk edge and %0.3f ns before", clk_phase(frame_last_time[id]),
                         clk_time(start[k] - 1) - frame_last_time[id]);
      cause[k] = {" from a write with its ", placed, " the window opened"};
      note($sformatf("WINDOW_LENGTH %0d written for window %0d, %s it opens", length[k], k, placed));

      // the window before it keeps the length it started with
      check_window_length(k - 1, start[k - 1], length[k - 1], cause[k - 1], done, ok);
      if (!ok) begin
        reg_write(0, REG_CONTROL, 0);
        return;
      end
    end

    // stop after the last written window
    k = LATENCY_TRIALS + 1;
    wait_until_cycle(start[k] + 1700);
    reg_write(0, REG_CONTROL, 0);
    check_window_length(k, start[k], length[k], cause[k], done, ok);
    free_windows = 1'b0;
    done_free_until = -1;
    note("configuration latency done");
  endtask

  // ring reads while a window's results are written
  task automatic run_collide();
    int ids [9];
    int registers [9];
    int old_values [RESULTS];
    int new_values [RESULTS];
    int old_value;
    int new_value;
    int value;
    bit returned;
    bit seen_new;
    bit known;
    logic [31:0] data;
    longint done_at;
    int delays [5];
    cycle_limit = 60000;
    registers = '{REG_WINDOW_COUNT, REG_STATUS, REG_SYMBOL_COUNT, 6, 7, 8, 9, 10, REG_WINDOW_COUNT};
    delays = '{-24, -8, 0, 4, 12};
    power_on(50.0);
    enable_phase(0, WINDOW_MIN);
    for (int k = 2; k <= 6; k++) begin
      wait_window(0, k - 1);
      while (current_window < k)
        @(negedge clk);
      done_at = win_end[0][k] + FIT_LATENCY;
      known = expected_results(0, k - 1, old_values) && expected_results(0, k, new_values);
      if (!known)
        fail("bench: collide windows are not modelled");
      wait_until_cycle(done_at - 200);
      ring_lock();
      wait_until_cycle(done_at + delays[k - 2]);
      note($sformatf("reads from %0d cycles around window %0d's results", delays[k - 2], k));
      foreach (registers[i])
        ring_send({4'b0000, 4'd0}, 8'(registers[i]), 32'h0, 6, i == 8 ? 1 : 0, 1'b0, ids[i]);
      foreach (ids[i])
        ring_wait(ids[i], returned);
      ring_unlock();

      // each read returns the old or the new value, and never the old after the new
      seen_new = 1'b0;
      foreach (registers[i]) begin
        ring_check(ids[i], data);
        value = int'(data);
        case (registers[i])
          REG_WINDOW_COUNT: begin
            old_value = k;
            new_value = k + 1;
          end
          REG_STATUS: begin
            old_value = 2 + old_values[1];
            new_value = 2 + new_values[1];
          end
          REG_SYMBOL_COUNT: begin
            old_value = old_values[0];
            new_value = new_values[0];
          end
          default: begin
            old_value = old_values[registers[i] - 4];
            new_value = new_values[registers[i] - 4];
          end
        endcase
        if (value != old_value && value != new_value)
          fail($sformatf("register 0x%02h read during the results write is %0d, neither %0d nor %0d", registers[i],
                         value, old_value, new_value));
        else if (old_value != new_value && value == new_value)
          seen_new = 1'b1;
        else if (old_value != new_value && seen_new)
          fail($sformatf("register 0x%02h returned the old value after another returned the new", registers[i]));
      end
    end
    stop_after(0, 7);
    wait_window(0, 7);
    check_partitions(1);
  endtask

  // lanes 0 to 15 are X (hops 1 to 4), lanes 16 to 31 are Y (hops 8 to 5)
  function automatic int hop_of_lane(int lane);
    return lane < 16 ? 1 + lane / 4 : 8 - (lane - 16) / 4;
  endfunction

  function automatic logic [31:0] status_of(int hop, logic [31:0] flags);
    int first;
    first = hop <= 4 ? 4 * (hop - 1) : 16 + 4 * (8 - hop);
    return {24'd0, flags[first +: 4], 4'd1};
  endfunction

  task automatic check_flags(logic [31:0] flags, string when);
    logic [31:0] value;
    for (int hop = 1; hop <= 8; hop++) begin
      reg_read(hop, 0, value);
      if (value !== status_of(hop, flags))
        fail($sformatf("PART_STATUS at hop %0d reads 0x%08h %s, expected 0x%08h", hop, value, when,
                       status_of(hop, flags)));
    end
    note($sformatf("overflow flags 0x%08h %s", flags, when));
  endtask

  // The window of long on the saturating revision: the lanes that overflow
  // keep their bins and set sticky flags, which only a write of 1 or a core
  // reset clears.
  task automatic run_saturate();
    logic [31:0] flags;
    int cleared;
    int kept;
    cycle_limit = 420000;
    power_on(50.0);
    if (!saturating)
      fail("the saturate run needs +revision=saturating");

    // a write of 0 is taken without error only by the saturating revision
    note("write of 0 to PART_STATUS");
    for (int hop = 1; hop <= 8; hop++)
      reg_write(hop, 0, 0);
    check_flags(0, "after power-on");

    note("window 2 at the longest length, with saturating bin counts");
    enable_phase(0, WINDOW_MIN);
    wait_lock(0);
    reg_write(0, REG_WINDOW_LENGTH, WINDOW_MAX);
    while (current_window < 2)
      @(negedge clk);
    wait_until_cycle(win_start[0][2] + 1700);
    reg_write(0, REG_WINDOW_LENGTH, WINDOW_MIN);
    wait_window(0, 2);
    flags = window_overflow[0][2];
    if ($countones(flags) < 2)
      fail("bench: the saturate cases overflow fewer than two lanes");
    check_flags(flags, "after the long window");

    // write 1 to the first flag and 0 to the others, and 0 to the hop of the last
    cleared = -1;
    kept = -1;
    for (int lane = 0; lane < 32; lane++)
      if (flags[lane]) begin
        if (cleared < 0)
          cleared = lane;
        kept = lane;
      end
    note($sformatf("clear lane %0d at hop %0d, write 0 at hop %0d", cleared, hop_of_lane(cleared), hop_of_lane(kept)));
    reg_write(hop_of_lane(cleared), 0, 32'(1) << (4 + cleared % 4));
    reg_write(hop_of_lane(kept), 0, 0);
    flags[cleared] = 1'b0;
    stop_after(0, 4);
    wait_window(0, 4);
    check_flags(flags, "after two clean windows and one clear");

    note("ring reset alone");
    ring_reset(50.0);
    wait_ring_ready();
    wait_cycles(200);
    check_flags(flags, "after a ring reset");

    note("core reset alone");
    core_reset(50.0);
    wait_until_cycle(core_rise + 200);
    check_flags(0, "after a core reset");

    run_saturate_ramp();
    run_saturate_resets();
  endtask

  logic [31:0] saturate_flags;

  function automatic int first_lane_of_hop(int hop);
    return hop <= 4 ? 4 * (hop - 1) : 16 + 4 * (8 - hop);
  endfunction

  // clk edges up to a time, from the last clk edge and the period
  function automatic longint clk_edges_by(realtime at);
    return cycle + longint'($floor((at - clk_edge_time) / clk_step));
  endfunction

  // clk edge at which a lane's flag is set: the tap word of the overflow is
  // written at the end of B2, and the hold-off starts with that write
  function automatic longint flag_edge(int p, int k, int lane);
    if (window_overflow_cycle[p][k][lane] < 0)
      return NEVER;
    return win_start[p][k] + window_overflow_cycle[p][k][lane] + BANK_WRITE_DELAY;
  endfunction

  // A write of 1 to all four flags of the partition at one of two hops, sent
  // on the ring edge that makes it land on the clk edge of an overflow in that
  // partition, with another of its lanes overflowing one edge earlier. The
  // clear lands on the third clk edge after the ring edge that follows the
  // frame's last byte at the node. A new overflow wins over a clear on one
  // edge, so the flags that end set are those whose overflow is not earlier
  // than the clear.
  task automatic clear_on_overflow(int p, int k, int hops [2], inout logic [31:0] flags);
    realtime follow;
    longint landing;
    longint edge_of [4];
    longint deadline;
    int id;
    int hop;
    int lane;
    longint planned;
    bit returned;
    bit hit;
    logic [31:0] value;
    hop = -1;
    deadline = NEVER;
    for (int h = 0; h < 2; h++)
      for (int l = 0; l < 4; l++)
        if (flag_edge(p, k, first_lane_of_hop(hops[h]) + l) < deadline)
          deadline = flag_edge(p, k, first_lane_of_hop(hops[h]) + l);
    wait_until_cycle(deadline - 400);
    ring_lock();
    while (send_queue.size() != 0)
      @(negedge ring_clk);
    while (hop < 0) begin
      @(negedge ring_clk);
      if (cycle > deadline)
        break;
      for (int h = 0; h < 2 && hop < 0; h++) begin
        follow = $realtime + ring_period_ns / 2.0 + real'(7 + 2 * hops[h]) * ring_period_ns;
        landing = clk_edges_by(follow) + 3;
        hit = 1'b0;
        for (int l = 0; l < 4; l++)
          edge_of[l] = flag_edge(p, k, first_lane_of_hop(hops[h]) + l);
        foreach (edge_of[a])
          foreach (edge_of[b])
            if (edge_of[a] == landing && edge_of[b] == landing - 1)
              hit = 1'b1;
        if (hit)
          hop = hops[h];
      end
    end
    if (hop < 0) begin
      ring_unlock();
      fail("bench: no ring edge lands a clear on an overflow");
      return;
    end
    planned = ring_cycle + 7;
    ring_send({4'b0001, 4'(hop)}, 8'h00, 32'h0000_00f0, 6, 1, 1'b0, id);
    ring_wait(id, returned);
    ring_unlock();
    ring_check(id, value);
    if (frame_last[id] != planned)
      fail($sformatf("bench: the aimed clear reached the ring in cycle %0d, planned %0d", frame_last[id], planned));
    note($sformatf("write of 1 at hop %0d lands on clk edge %0d; its lanes overflow on edges %0d %0d %0d %0d", hop,
                   landing, flag_edge(p, k, first_lane_of_hop(hop)) , flag_edge(p, k, first_lane_of_hop(hop) + 1),
                   flag_edge(p, k, first_lane_of_hop(hop) + 2), flag_edge(p, k, first_lane_of_hop(hop) + 3)));
    for (int l = 0; l < 4; l++) begin
      lane = first_lane_of_hop(hop) + l;
      if (flag_edge(p, k, lane) < landing)
        flags[lane] = 1'b0;
    end
  endtask

  // A write of 1 to the last flag set at every hop but hop 4, which takes
  // the clear of lanes 12 and 13 next. Clears near a reset may be lost, so
  // these are what show each partition's clear landing.
  task automatic clear_last_flags(input logic [31:0] flags, output logic [31:0] cleared);
    int hops [$];
    int lanes [$];
    int ids [$];
    int id;
    int lane;
    bit returned;
    logic [31:0] value;
    string listed;
    cleared = 0;

    // pick a flagged lane at each hop
    for (int hop = 1; hop <= 8; hop++) begin
      if (hop == 4)
        continue;
      lane = -1;
      for (int l = 0; l < 4; l++)
        if (flags[first_lane_of_hop(hop) + l])
          lane = first_lane_of_hop(hop) + l;
      if (lane < 0) begin
        fail($sformatf("bench: no flag set at hop %0d to clear", hop));
        continue;
      end
      hops.push_back(hop);
      lanes.push_back(lane);
    end
    listed = "";
    foreach (hops[i])
      listed = {listed, $sformatf(" %0d (hop %0d)", lanes[i], hops[i])};
    note({"write of 1 to the flags of lanes", listed});

    // send the writes back to back
    ring_lock();
    foreach (hops[i]) begin
      ring_send({4'b0001, 4'(hops[i])}, 8'h00, 32'(1) << (4 + lanes[i] % 4), 6, i == hops.size() - 1 ? 1 : 0,
                1'b0, id);
      ids.push_back(id);
      cleared[lanes[i]] = 1'b1;
    end
    foreach (ids[i])
      ring_wait(ids[i], returned);
    ring_unlock();
    foreach (ids[i])
      ring_check(ids[i], value);
  endtask

  // Lanes overflow on consecutive clk edges at the end of a long window, two
  // of them on its last cycle. A clear is aimed at one overflow, another is
  // written before the overflows of its partition, and one is read back at
  // once in the next window.
  task automatic run_saturate_ramp();
    logic [31:0] flags;
    logic [31:0] cleared;
    logic [31:0] value;
    int hops [2];
    int length;
    note("phase 1: ramp window, overflows on consecutive cycles");
    length = window_length[1][2];
    enable_phase(1, WINDOW_MIN);
    wait_lock(1);
    reg_write(0, REG_WINDOW_LENGTH, length);
    while (current_window < 2)
      @(negedge clk);
    wait_until_cycle(win_start[1][2] + 1700);
    reg_write(0, REG_WINDOW_LENGTH, WINDOW_MIN);
    flags = window_overflow[1][2];
    if (window_overflow_cycle[1][2][0] != length - 1)
      fail("bench: the ramp window does not overflow lane 0 in its last cycle");

    // a clear written before the partition's overflows is followed by them
    wait_until_cycle(win_start[1][2] + 30000);
    note("write of 1 to the flags at hop 3 before their overflows");
    reg_write(3, 0, 32'h0000_00f0);

    hops = '{2, 7};
    clear_on_overflow(1, 2, hops, flags);
    wait_window(1, 2);

    clear_last_flags(flags, cleared);

    // a read right after a clear returns the flags of the last copy
    note("write of 1 to lanes 12 and 13, read at once");
    reg_write(4, 0, 32'h0000_0030);
    reg_read(4, 0, value);
    if (value !== status_of(4, flags))
      fail($sformatf("PART_STATUS at hop 4 reads 0x%08h right after a clear, expected 0x%08h until the next copy",
                     value, status_of(4, flags)));
    for (int hop = 1; hop <= 8; hop++)
      if (hop != 4)
        check_hop_flags(hop, flags, "after the ramp window");
    note($sformatf("overflow flags 0x%08h after the ramp window", flags));
    flags[13:12] = 2'b00;
    flags &= ~cleared;
    stop_after(1, 4);
    wait_window(1, 3);
    check_flags(flags, "after the copy that follows the clear");
    wait_window(1, 4);
    drain_checks();

    // The write of 1 before the overflows at hop 3 is the last mask sent
    // there, and a ring reset must not apply it again.
    note("ring reset alone after the overflows");
    ring_reset(reset_min_ns);
    wait_ring_ready();
    wait_cycles(200);
    check_flags(flags, "after a ring reset");
    saturate_flags = flags;
  endtask

  // read the partition of one hop against the flags
  task automatic check_hop_flags(int hop, logic [31:0] flags, string when);
    logic [31:0] value;
    reg_read(hop, 0, value);
    if (value !== status_of(hop, flags))
      fail($sformatf("PART_STATUS at hop %0d reads 0x%08h %s, expected 0x%08h", hop, value, when,
                     status_of(hop, flags)));
  endtask

  // Resets of either domain alone in each cycle of the status transfer that
  // follows a reset and of a clear transfer. No window runs, since the ring
  // reset has loaded enable 0.
  task automatic run_saturate_resets();
    logic [31:0] flags;
    logic [31:0] value;
    logic [31:0] mask;
    int id;
    int hop;
    int lanes [2];
    int found;
    longint node_last;
    realtime released;
    bit returned;
    flags = saturate_flags;

    // ring reset in each ring cycle of the status copy after a ring reset
    for (int offset = 0; offset <= 8; offset++) begin
      note($sformatf("ring reset %0d ring cycles after the end of another", offset));
      ring_lock();
      ring_reset(reset_min_ns);
      repeat (offset) @(negedge ring_clk);
      ring_reset(reset_min_ns);
      ring_unlock();
      wait_ring_ready();
      wait_cycles(100);
      check_hop_flags(1 + offset % 8, flags, $sformatf("after ring resets %0d ring cycles apart", offset));
    end
    check_flags(flags, "after the ring resets in the status copy");

    // ring reset from before to after the last byte of a write of 1 at its node
    for (int offset = -2; offset <= 5; offset++) begin
      hop = 0;
      for (int h = 1; h <= 8 && hop == 0; h++) begin
        found = 0;
        for (int l = 0; l < 4; l++)
          if (flags[first_lane_of_hop(h) + l] && found < 2)
            lanes[found++] = first_lane_of_hop(h) + l;
        if (found == 2)
          hop = h;
      end
      if (hop == 0) begin
        fail("bench: no partition has two flags left for the clear transfer");
        break;
      end
      mask = (32'(1) << (4 + lanes[0] % 4)) | (32'(1) << (4 + lanes[1] % 4));
      note($sformatf("ring reset %0d ring cycles from the last byte of a write of 1 to lanes %0d and %0d", offset,
                     lanes[0], lanes[1]));
      ring_lock();
      while (send_queue.size() != 0)
        @(negedge ring_clk);
      @(negedge ring_clk);
      node_last = ring_cycle + 7 + 2 * hop;
      ring_send({4'b0001, 4'(hop)}, 8'h00, mask, 6, 1, 1'b0, id);
      while (ring_cycle < node_last + offset - 1)
        @(negedge ring_clk);
      ring_rst_n = 1'b0;
      on_ring_fall();
      #(reset_min_ns);
      ring_reset_end();
      ring_wait(id, returned);
      ring_unlock();
      wait_ring_ready();
      wait_cycles(100);
      reg_read(hop, 0, value);
      if (value[4 + lanes[0] % 4] !== value[4 + lanes[1] % 4])
        fail($sformatf("a ring reset applied part of a clear at hop %0d: PART_STATUS reads 0x%08h", hop, value));
      if (!value[4 + lanes[0] % 4]) begin
        flags[lanes[0]] = 1'b0;
        flags[lanes[1]] = 1'b0;
      end
      if (value !== status_of(hop, flags))
        fail($sformatf("PART_STATUS at hop %0d reads 0x%08h after a ring reset in a clear, expected 0x%08h", hop,
                       value, status_of(hop, flags)));
      if (value[4 + lanes[0] % 4])
        note($sformatf("clear at hop %0d lost", hop));
      else
        note($sformatf("clear at hop %0d applied", hop));
    end
    check_flags(flags, "after the ring resets in the clear transfers");

    // core reset in each ring cycle of the status copy that ends a bank clear
    note("core resets in the status copy after the bank clear");
    core_reset(reset_min_ns);
    for (int offset = 0; offset <= 5; offset++) begin
      released = core_rise_time;
      while ($realtime < released + real'(3 + CLEAR_CYCLES) * period_ns + real'(offset) * ring_period_ns)
        @(negedge clk);
      core_reset(reset_min_ns);
    end
    wait_cycles(200);
    flags = 0;
    check_flags(flags, "after core resets in the status copy");

    // core reset in each ring cycle of a clear transfer
    for (int offset = -1; offset <= 4; offset++) begin
      note($sformatf("core reset %0d ring cycles from the last byte of a write of 1", offset));
      ring_lock();
      while (send_queue.size() != 0)
        @(negedge ring_clk);
      @(negedge ring_clk);
      node_last = ring_cycle + 7 + 2 * (1 + offset + 1);
      ring_send({4'b0001, 4'(1 + offset + 1)}, 8'h00, 32'h0000_00f0, 6, 1, 1'b0, id);
      while (ring_cycle < node_last + offset)
        @(negedge ring_clk);
      core_reset(reset_min_ns);
      ring_wait(id, returned);
      ring_unlock();
      ring_check(id, value);
      wait_cycles(200);
    end
    check_flags(flags, "after core resets in the clear transfers");
  endtask

  // ---------------------------------------------------------------------------
  // ring reset against a repeated flag clear

  localparam int FLAG_RESET_TRIALS = 7;
  localparam int FLAG_RESET_LENGTH = 66136;
  localparam int FLAG_RESET_CLEAR_AT = 1100;

  // PART_STATUS of every partition, in back-to-back frames
  task automatic read_part_status(output logic [31:0] values [8]);
    int ids [8];
    bit returned;
    ring_lock();
    foreach (ids[i])
      ring_send({4'b0000, 4'(i + 1)}, 8'h00, 32'h0, 6, i == 7 ? 1 : 0, 1'b0, ids[i]);
    foreach (ids[i])
      ring_wait(ids[i], returned);
    ring_unlock();
    foreach (ids[i])
      ring_check(ids[i], values[i]);
  endtask

  // the window_done due in cycle due must be the last one seen
  task automatic expect_done_at(longint due, string what);
    if (cycle > due)
      fail($sformatf("bench: the window_done of %s in cycle %0d has passed", what, due));
    wait_until_cycle(due);
    if (free_done.size() == 0 || free_done[$] != due)
      fail($sformatf("window_done of %s missing in cycle %0d, the last came in cycle %0d", what, due,
                     free_done.size() == 0 ? -1 : free_done[$]));
  endtask

  // tap words of the saturate cases' ramp stream from cycle start on
  task automatic ramp_from(longint start);
    if (cycle > start - 2)
      fail($sformatf("bench: the ramp stream for cycle %0d starts too late", start));
    wait_until_cycle(start - 2);
    gen_start(window_stream[1][2]);
    engine_mode = ENGINE_ALIGNED;
  endtask

  // ring_rst_n low for exactly its minimum, falling a set delay after a ring_clk rising edge
  task automatic ring_reset_after_edge(input realtime delay, output realtime from_clk);
    ring_lock();
    @(posedge ring_clk);
    #(delay);
    from_clk = clk_phase($realtime);
    ring_rst_n = 1'b0;
    on_ring_fall();
    #(reset_min_ns);
    ring_rst_n = 1'b1;
    on_ring_rise();
    ring_unlock();
  endtask

  // Each trial clears one lane's flag twice early in a long window, where
  // the ramp stream makes the lane overflow late, and then applies a minimum
  // ring reset in the next window, falling at its own delay after a ring_clk
  // edge. The two window-end copies that follow must still show every flag.
  //
  // The long windows run back to back with two short ones between them, and
  // the ramp of the next long window starts before the second short
  // window's window_done, so its two clears follow that read.
  // The saturate run ends with flag_reset, as the sign-off bench has twelve runs at most. A run that has already
  // failed leaves it out, to keep failing runs short.
  task automatic flag_reset_after_saturate();
    if (errors != 0) begin
      note("flag_reset left out after earlier errors");
      return;
    end
    note("flag_reset after the saturate run");
    run_flag_reset(1'b1);
  endtask

  // after_run: both resets as in the middle of a run, in place of the power-on of a run of its own
  task automatic run_flag_reset(input bit after_run = 1'b0);
    realtime delays [FLAG_RESET_TRIALS];
    realtime from_clk;
    logic [31:0] expected [8];
    logic [31:0] seen [2][8];
    logic [31:0] mask;
    longint start;
    longint last;
    longint landed;
    int lane;
    int hop;
    int overflow_at;
    bit lost;
    string when;
    string wrong;
    delays = '{0.03, 0.2, 0.45, 0.7, 1.0, 1.5, 2.0};
    cycle_limit = cycle + 5 * WINDOW_MIN + FLAG_RESET_TRIALS * (FLAG_RESET_LENGTH + 2 * WINDOW_MIN);
    if (after_run) begin
      both_reset(50.0);
      wait_ring_ready();
    end else
      power_on(50.0);
    if (!saturating)
      fail("the flag_reset run needs +revision=saturating");

    // first lane of the ramp window that overflows
    lane = -1;
    for (int l = 31; l >= 0; l--)
      if (window_overflow[1][2][l])
        lane = l;
    if (lane < 0) begin
      fail("bench: the ramp window of the saturate cases overflows no lane");
      return;
    end
    overflow_at = window_overflow_cycle[1][2][lane];
    if (overflow_at < 4 * FLAG_RESET_CLEAR_AT || overflow_at + BANK_WRITE_DELAY + 100 > FLAG_RESET_LENGTH)
      fail($sformatf("bench: lane %0d overflows in cycle %0d of the ramp, outside the long window's end", lane,
                     overflow_at));
    hop = hop_of_lane(lane);
    mask = 32'(1) << (4 + lane % 4);
    note($sformatf("lane %0d at hop %0d overflows in cycle %0d of each %0d-cycle window", lane, hop, overflow_at,
                   FLAG_RESET_LENGTH));

    // free-running windows of 4,096 cycles
    free_done.delete();
    free_windows = 1'b1;
    free_threshold = 179;
    done_free_until = NEVER;
    reg_write(0, REG_CONTROL, 1);
    while (free_done.size() == 0 && cycle < cycle_limit - 10)
      @(negedge clk);
    if (free_done.size() == 0) begin
      fail("no window_done after CONTROL was written 1");
      return;
    end

    // the first window_done falls in the second window, so the length applies to the third
    start = free_done[0] - FIT_LATENCY + 1 + WINDOW_MIN;
    reg_write(0, REG_WINDOW_LENGTH, FLAG_RESET_LENGTH);
    ramp_from(start);
    expect_done_at(start - 1 + FIT_LATENCY, "the window before the first long window");

    for (int trial = 0; trial < FLAG_RESET_TRIALS; trial++) begin
      when = $sformatf("ring reset falling %0.3f ns after a ring_clk edge", delays[trial]);
      last = start + FLAG_RESET_LENGTH - 1;

      // two clears in separate frames, well before the overflow
      wait_until_cycle(start + FLAG_RESET_CLEAR_AT);
      note($sformatf("long window from cycle %0d: two writes of 1 to lane %0d's flag, %0d cycles in", start, lane,
                     cycle - start));
      reg_write(hop, 0, mask);
      reg_write(hop, 0, mask);
      reg_write(0, REG_WINDOW_LENGTH, WINDOW_MIN);

      // the overflow sets the flag again, and the window-end copy shows it
      wait_until_cycle(last - 1);
      engine_mode = ENGINE_IDLE;
      expect_done_at(last + FIT_LATENCY, "the long window");
      wait_cycles(100);
      read_part_status(expected);
      if ((expected[hop - 1] & (mask | 32'h1)) !== (mask | 32'h1))
        fail($sformatf("PART_STATUS at hop %0d reads 0x%08h after the long window, without lane %0d's flag", hop,
                       expected[hop - 1], lane));

      // minimum ring reset in the next window, then enable again
      ring_reset_after_edge(delays[trial], from_clk);
      note($sformatf("%s and %0.3f ns after a clk edge", when, from_clk));
      enable_after_ring_reset(landed);

      // first copy after the reset
      expect_done_at(last + WINDOW_MIN + FIT_LATENCY, "the window of the ring reset");
      wait_cycles(100);
      read_part_status(seen[0]);

      // the next long window's ramp starts before the second copy is read
      if (trial < FLAG_RESET_TRIALS - 1) begin
        reg_write(0, REG_WINDOW_LENGTH, FLAG_RESET_LENGTH);
        start = last + 2 * WINDOW_MIN + 1;
        ramp_from(start);
      end
      expect_done_at(last + 2 * WINDOW_MIN + FIT_LATENCY, "the window after the ring reset");
      wait_cycles(100);
      read_part_status(seen[1]);

      // one line for the trial
      wrong = "";
      lost = 1'b0;
      for (int copy = 0; copy < 2; copy++)
        for (int h = 1; h <= 8; h++)
          if (seen[copy][h - 1] !== expected[h - 1]) begin
            wrong = {wrong, $sformatf(", hop %0d reads 0x%08h after window_done %0d (expected 0x%08h)", h,
                                      seen[copy][h - 1], copy + 1, expected[h - 1])};
            if (h == hop && (seen[copy][h - 1] & mask) == 0)
              lost = 1'b1;
          end
      if (wrong != "")
        fail($sformatf("%s: %s%s", when, lost ? $sformatf("lane %0d's flag lost", lane) : "flags changed", wrong));
      else
        note($sformatf("%s: flags kept, hop %0d reads 0x%08h", when, hop, expected[hop - 1]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // reset sweeps

  localparam int SWEEP_READS = 11;
  localparam int SWEEP_READ_AT = 300;

  // hold ring_rst_n low for exactly its minimum, so that clk edge rise_edge is the first to sample it high
  task automatic ring_pulse(longint rise_edge);
    longint low_cycles;
    low_cycles = longint'($ceil(reset_min_ns / clk_step));
    if (cycle >= rise_edge - low_cycles - 1)
      fail($sformatf("bench: the ring reset released at clk edge %0d starts too late", rise_edge));
    wait_until_cycle(rise_edge - low_cycles - 1);
    #(real'(low_cycles) * clk_step - reset_min_ns);
    ring_rst_n = 1'b0;
    on_ring_fall();
    wait_until_cycle(rise_edge - 1);
    ring_rst_n = 1'b1;
    on_ring_rise();
  endtask

  // write CONTROL 1 as soon as the ring takes frames; landed is the clk cycle of its last byte
  task automatic enable_after_ring_reset(output longint landed);
    int id;
    bit returned;
    logic [31:0] value;
    wait_ring_ready();
    ring_lock();
    ring_send({4'b0001, 4'd0}, REG_CONTROL, 32'h1, 6, 1, 1'b0, id);
    ring_wait(id, returned);
    ring_unlock();
    ring_check(id, value);
    ring_enable = 1'b1;
    cfg_enable = 1'b1;
    landed = frame_last_clk[id];
  endtask

  function automatic string cycles_from(int offset, string event_name);
    string count;
    if (offset == 0)
      return {"at ", event_name};
    count = $sformatf("%0d cycles", offset < 0 ? -offset : offset);
    if (offset == 1 || offset == -1)
      count = "1 cycle";
    if (offset < 0)
      return {count, " before ", event_name};
    return {count, " after ", event_name};
  endfunction

  function automatic string sweep_name(int index);
    case (index)
      0: return "WINDOW_COUNT";
      1: return "STATUS";
      2: return "SYMBOL_COUNT";
      default: return $sformatf("PART_STATUS at hop %0d", index - 2);
    endcase
  endfunction

  // read WINDOW_COUNT, STATUS, SYMBOL_COUNT and every PART_STATUS in back-to-back frames
  task automatic sweep_read(string when, logic [31:0] expected [SWEEP_READS]);
    int ids [SWEEP_READS];
    int hops [SWEEP_READS];
    int addresses [SWEEP_READS];
    logic [31:0] value;
    bit returned;
    string wrong;
    hops = '{0, 0, 0, 1, 2, 3, 4, 5, 6, 7, 8};
    addresses = '{REG_WINDOW_COUNT, REG_STATUS, REG_SYMBOL_COUNT, 0, 0, 0, 0, 0, 0, 0, 0};
    ring_lock();
    foreach (ids[i])
      ring_send({4'b0000, 4'(hops[i])}, 8'(addresses[i]), 32'h0, 6, i == SWEEP_READS - 1 ? 1 : 0, 1'b0, ids[i]);
    foreach (ids[i])
      ring_wait(ids[i], returned);
    ring_unlock();

    // every read that differs, in one line
    wrong = "";
    foreach (ids[i]) begin
      ring_check(ids[i], value);
      if (value !== expected[i])
        wrong = {wrong, $sformatf(", %s %0d (expected %0d)", sweep_name(i), value, expected[i])};
    end
    if (wrong != "")
      fail({when, ":", wrong.substr(1, wrong.len() - 1)});
    else
      note({when, ": counts and status as expected"});
  endtask

  // what the ring holds after the last window_done: that window's counts, and init_done
  task automatic sweep_read_results(string when);
    logic [31:0] expected [SWEEP_READS];
    longint last;
    if (free_done.size() == 0) begin
      fail("bench: no window has been reported before a sweep read");
      return;
    end
    // let a results copy that is still crossing land
    while (free_done[$] + 40 > cycle)
      @(negedge clk);
    last = free_done[$] - FIT_LATENCY;
    expected[0] = 32'(free_base + free_done.size());
    expected[2] = 32'(32 * valid_between(last - WINDOW_MIN + 1, last));
    expected[1] = expected[2] == 0 ? 3 : 2;
    for (int i = 3; i < SWEEP_READS; i++)
      expected[i] = 32'h1;
    sweep_read(when, expected);
  endtask

  // one ring reset and the read that follows it
  task automatic sweep_trial(input longint rise_edge, input longint read_at, input string when, output longint landed);
    ring_lock();
    ring_pulse(rise_edge);
    ring_unlock();
    enable_after_ring_reset(landed);
    wait_until_cycle(read_at);
    sweep_read_results(when);
  endtask

  function automatic longint done_after(longint after);
    foreach (free_done[i])
      if (free_done[i] > after)
        return free_done[i];
    return NEVER;
  endfunction

  // Ring reset at its minimum length, released at each clk cycle from 40
  // before to 24 after a window's last cycle and from 40 before to 12 after
  // its window_done, with CONTROL written 1 again at once and the registers
  // read 300 cycles later. Each window takes one release of each kind.
  //
  // A release shortly before a window's last cycle can load enable 0 in time
  // to stop the windows until the write of 1 lands, which moves the next
  // window by an amount that the ports do not show before its window_done.
  // So after such a release the next window takes no release, until a window
  // is seen not to move, and a window that moves unforeseen takes its
  // releases again in a later window.
  task automatic ring_reset_sweep();
    int last_offset;
    int done_offset;
    int moved;
    bit trial_last;
    bit trial_done;
    bit cautious;
    bit unsure;
    longint last_done;
    longint end_cycle;
    longint done_cycle;
    longint found;
    longint start;
    longint landed;
    longint restart_by;
    longint restart_by_next;
    longint margin;

    // A run that has already failed skips the sweep, to keep failing runs short.
    if (errors != 0) begin
      note("ring reset sweep left out after earlier errors");
      return;
    end
    cycle_limit = cycle + 110 * WINDOW_MIN;
    margin = longint'($ceil(6.0 * ring_period_ns / clk_step)) + 6;

    // random words, windows found from window_done
    drain_checks();
    free_base = core_window_count;
    check_reg(0, REG_WINDOW_COUNT, free_base);
    free_done.delete();
    free_windows = 1'b1;
    free_threshold = 179;
    done_free_until = NEVER;
    note("ring reset sweep on random tap words, tap_valid high in 70% of cycles");
    reg_write(0, REG_WINDOW_LENGTH, WINDOW_MIN);
    reg_write(0, REG_CONTROL, 1);
    while (free_done.size() == 0 && cycle < cycle_limit - 10)
      @(negedge clk);
    if (free_done.size() == 0) begin
      fail("no window_done after CONTROL was written 1");
      return;
    end
    last_done = free_done[0];

    last_offset = -40;
    done_offset = -40;
    moved = 0;
    restart_by = -1;
    cautious = 1'b1;
    unsure = 1'b0;
    while (last_offset <= 24 || done_offset <= 12) begin
      end_cycle = last_done + WINDOW_MIN - FIT_LATENCY;
      done_cycle = end_cycle + FIT_LATENCY;
      trial_last = !unsure && last_offset <= 24;
      trial_done = !unsure && done_offset <= 12;
      if (unsure)
        note("no release in this window, whose start is not known yet");

      // release around the last cycle
      restart_by_next = -1;
      if (trial_last) begin
        sweep_trial(end_cycle + last_offset, end_cycle + SWEEP_READ_AT,
                    {"ring reset released ", cycles_from(last_offset, "a window's last cycle")}, landed);
        restart_by_next = landed + margin;
      end

      // release around window_done
      if (trial_done)
        sweep_trial(done_cycle + done_offset, done_cycle + SWEEP_READ_AT,
                    {"ring reset released ", cycles_from(done_offset, "window_done")}, landed);

      // the window's own window_done
      while (done_after(last_done) == NEVER && cycle < done_cycle + 2 * WINDOW_MIN)
        @(negedge clk);
      found = done_after(last_done);
      if (found == NEVER) begin
        fail($sformatf("window_done missing after the one in cycle %0d", last_done));
        return;
      end
      start = found - FIT_LATENCY - WINDOW_MIN + 1;
      if (found == done_cycle) begin
        if (trial_last)
          last_offset++;
        if (trial_done)
          done_offset++;
        if (unsure)
          cautious = 1'b0;
      end else if (found < done_cycle) begin
        fail($sformatf("window_done in cycle %0d, %0d cycles after the one before", found, found - last_done));
      end else if (restart_by < 0 || start > restart_by) begin
        fail($sformatf("a window starts in cycle %0d, %0d cycles after the one before ended", start,
                       start - (last_done - FIT_LATENCY)));
      end else begin
        note($sformatf("window moved by %0d cycles after a release before the last cycle", found - done_cycle));
        if (trial_last || trial_done)
          note("its releases are made again");
        cautious = 1'b1;
        moved++;
        if (moved > 40) begin
          fail("bench: more than 40 windows moved by the sweep");
          return;
        end
      end
      last_done = found;
      restart_by = restart_by_next;
      unsure = trial_last && cautious;
    end
    note($sformatf("ring reset sweep done, %0d windows moved", moved));
  endtask

  // Both resets fall together, and ring_rst_n is released at every third clk
  // cycle from 20 before to 100 after rst_n, with windows disabled.
  task automatic reset_pair_sweep();
    longint low_cycles;
    longint core_at;
    longint ring_at;
    logic [31:0] expected [SWEEP_READS];
    if (errors != 0) begin
      note("reset pair sweep left out after earlier errors");
      return;
    end
    cycle_limit = cycle + 41 * 1500;
    low_cycles = longint'($ceil(reset_min_ns / clk_step)) + 20;
    for (int i = 0; i < SWEEP_READS; i++)
      expected[i] = i < 3 ? 32'h0 : 32'h1;
    for (int offset = -20; offset <= 100; offset += 3) begin
      ring_lock();
      @(negedge clk);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      on_core_fall();
      on_ring_fall();
      core_at = cycle + 1 + low_cycles;
      ring_at = core_at + offset;

      // release each at the negative edge before the clk edge that samples it
      while (!(rst_n && ring_rst_n)) begin
        @(negedge clk);
        if (cycle + 1 == core_at) begin
          rst_n = 1'b1;
          core_rise = core_at;
          core_rise_time = $realtime;
        end
        if (cycle + 1 == ring_at) begin
          ring_rst_n = 1'b1;
          on_ring_rise();
        end
      end
      ring_unlock();
      wait_ring_ready();
      wait_until_cycle((ring_at > core_at ? ring_at : core_at) + 400);
      sweep_read({"both resets, ring_rst_n released ", cycles_from(offset, "rst_n")}, expected);
    end
  endtask
