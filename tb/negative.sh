#!/usr/bin/env bash
# Bench negative cases
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-2}

root=${NEGATIVE_ROOT:-build/bench/negative}
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(ring_idle accumulate_reset window_abort symbol_count partition_ring_idle status_toggle
  status_seen saturate_wrap bank_clock bank_read quotient_bit status_late saturate_send saturate_clear_reset
  saturate_clear_wins saturate_last_cycle forward_sum_bit radial_square_bit crossing_unacknowledged config_resend
  crossing_reset_apart first_node_write first_clear_seen last_clear_return)

base_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/nse_top.json'))['files']))")
sat_files=$(python3 -c "import json; d = json.load(open('designs/nse_partition_sat.json')); print(' '.join(d['files'] + d['bench']['files'][:-1]))")
partition_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/nse_partition.json'))['files']))")
models="macros/fakeregfile_64x64.sv tb/nse_regfile_activity.sv"

# break one line of a copied RTL file, and fail if the line is not found
mutate() {
  local file=$1
  OLD=$2 NEW=$3 python3 - "$file" <<'EOF' || { echo "negative: '$2' not found in $file"; exit 1; }
import os
import sys
text = open(sys.argv[1]).read()
if os.environ["OLD"] not in text:
    sys.exit(1)
open(sys.argv[1], "w").write(text.replace(os.environ["OLD"], os.environ["NEW"], 1))
EOF
}

# copy a module under a new name into $dir, for the case to break and append
rename_module() {
  local source=$1 module=$2 name=$3
  sed -e "s/^module $module\( \|\$\)/module $name\1/" "$source" > "$dir/$name.sv"
  grep -q "^module $name" "$dir/$name.sv" || { echo "negative: module $module not found in $source"; exit 1; }
}

# give one partition of the top its own copy of the saturating partition
own_partition() {
  local instance=$1 name=$2
  mutate "$dir/rtl/nse_top.sv" "nse_partition $instance (" "$name $instance ("
}

# build the bench on the copy
build() {
  local dir=$1
  echo "negative: building $dir"
  verilator --binary --timing -j "$jobs" -Wno-fatal --top-module nse_tb -Itb \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=$level OPT_GLOBAL=$level" \
    $models $(for f in $rtl_files; do echo "$dir/$f"; done) tb/nse_tb.sv \
    --Mdir "$dir/obj" -o nse_tb > "$dir/build.log" 2>&1
}

# build the partition ring bench on the copy, under the same binary name
build_partition() {
  local dir=$1
  echo "negative: building the partition ring bench in $dir"
  verilator --binary --timing -j "$jobs" -Wno-fatal --top-module nse_partition_ring_tb \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=$level OPT_GLOBAL=$level" \
    $models $(for f in $partition_files; do echo "$dir/$f"; done) tests/nse_partition_ring_tb.sv \
    --Mdir "$dir/obj" -o nse_tb > "$dir/build.log" 2>&1
}

# run one test and require BENCH FAIL
expect_fail() {
  local dir=$1 test=$2
  shift 2
  "$dir/obj/nse_tb" +test="$test" +period_ns=0.909 "$@" > "$dir/$test.log" 2>&1 || true
  if grep -q '^BENCH FAIL' "$dir/$test.log"; then
    echo "negative: $test fails as it must: $(grep -m1 '^BENCH FAIL' "$dir/$test.log")"
  else
    echo "negative: $test did not fail on a broken input"
    return 1
  fi
}

failed=0
for name in "${cases[@]}"; do
  dir=$root/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl/sat" "$dir/cases"
  cp rtl/*.sv "$dir/rtl/"
  cp rtl/sat/*.sv "$dir/rtl/sat/"
  rtl_files=$base_files

  # Build without optimization where the run is short and the build dominates.
  # The saturate run takes ten times longer that way, so it gets -O1.
  level=-O0
  test=""
  bench=top
  extra=()
  case $name in
    ring_idle)
      # a node takes bytes at once after a ring reset, without waiting for an idle cycle
      mutate "$dir/rtl/nse_ring_node.sv" "assign accept = in_valid & idle_seen;" "assign accept = in_valid;"
      test=ring_reset
      ;;
    accumulate_reset)
      # the lag accumulators' clock gate leaves out the reset
      mutate "$dir/rtl/nse_lag_correlator.sv" ".enable      (valid_p4 | window_end_p4 | rst)," \
        ".enable      (valid_p4 | window_end_p4),"
      test=core_reset
      ;;
    window_abort)
      # a window stops as soon as enable is cleared
      mutate "$dir/rtl/nse_window_ctrl.sv" "assign continuing = running & ~last;" \
        "assign continuing = running & ~last & enable;"
      test=ring
      ;;
    symbol_count)
      # expected NLI and powers of the long window divided by Nb in place of N
      python3 model/gen_cases.py long --out "$dir/cases" > /dev/null
      python3 - "$dir/cases/long.txt" <<'EOF'
import sys
sys.path.insert(0, "model")
import gen_cases
import nse_model as model

path = sys.argv[1]
lags = model.read_lags()
phase = gen_cases.long(gen_cases.RUNS.index(gen_cases.long))[0]
params, length = phase.windows[0]
window = model.window_of_stream(lags, params, length)
bins = window.bins()
nb = window.results()["debug"]["Nb"]
wrong = model.fit(bins, window.amplitude, window.phase, nb, lags)
lines = open(path).read().splitlines()
for index, line in enumerate(lines):
    fields = line.split()
    if fields[:3] == ["window", "0", "2"]:
        values = [str(window.valid_cycles * 32)] + [str(wrong[name]) for name in model.RESULT_NAMES[1:]]
        lines[index] = " ".join(fields[:5] + values)
        print("negative: window 2 expects Nb-based results: " + " ".join(values[3:]))
open(path, "w").write("\n".join(lines) + "\n")
EOF
      test=long
      extra=(+cases="$dir/cases/long.txt")
      ;;
    partition_ring_idle)
      # a partition node takes bytes at once after its own ring reset
      mutate "$dir/rtl/nse_ring_node.sv" "assign accept = in_valid & idle_seen;" "assign accept = in_valid;"
      test=cut
      bench=partition
      ;;
    status_toggle)
      # the status toggle reaches the synchronizer inverted
      mutate "$dir/rtl/nse_hold_crossing.sv" ".d   (toggle)," ".d   (~toggle),"
      test=cut
      bench=partition
      ;;
    status_seen)
      # the receiver loads the held status whenever the synchronized toggle is high
      mutate "$dir/rtl/nse_hold_crossing.sv" "toggle_seen <= toggle_synced;" "toggle_seen <= 1'b0;"
      test=cut
      bench=partition
      ;;
    crossing_unacknowledged)
      # every crossing flips its toggle again without waiting for the receiver's returned toggle
      mutate "$dir/rtl/nse_hold_crossing.sv" "assign idle = toggle == toggle_returned;" "assign idle = 1'b1;"
      test=ring_reset
      ;;
    config_resend)
      # every crossing sends again and again, so a configuration write waits for the flip in flight
      mutate "$dir/rtl/nse_hold_crossing.sv" "pending <= (pending | src_send) & ~idle;" "pending <= 1'b1;"
      test=ring
      ;;
    bank_clock)
      # the idle banks are clocked in every cycle
      mutate "$dir/rtl/nse_bin_engine.sv" \
        "bank_enable[bank] = bank_select == 1'(bank) || read_enable[bank] || write_enable[bank];" \
        "bank_enable[bank] = 1'b1;"
      test=gaps
      ;;
    bank_read)
      # the idle banks are read in every cycle
      mutate "$dir/rtl/nse_bin_engine.sv" "read_enable[bank] = bank_select == 1'(bank) ? valid_b0 : drain_read;" \
        "read_enable[bank] = bank_select == 1'(bank) ? valid_b0 : 1'b1;"
      test=gaps
      ;;
    forward_sum_bit)
      # bit 45 of the forwarded entry inverted, which the top never reads
      mutate "$dir/rtl/nse_bin_engine.sv" "assign forward_entry = forward_from_b2 ? entry_b2 : entry_b3;" \
        "assign forward_entry = (forward_from_b2 ? entry_b2 : entry_b3) ^ (64'd1 << 45);"
      test=cut
      bench=partition
      ;;
    radial_square_bit)
      # bit 15 of the radial square stuck at 0
      mutate "$dir/rtl/nse_lag_correlator.sv" "radial_square[lane] = square[0][lane];" \
        "radial_square[lane] = square[0][lane] & 16'h7fff;"
      test=cut
      bench=partition
      ;;
    quotient_bit)
      # bit 26 of the divider's quotient stuck at 0 before the negation
      mutate "$dir/rtl/nse_divider.sv" "quotient = negative ? -quotient_bits : quotient_bits;" \
        "quotient = negative ? -(quotient_bits & ~32'h0400_0000) : (quotient_bits & ~32'h0400_0000);"
      test=empty
      ;;
    status_late)
      # the receiver loads the held status one ring_clk edge late
      mutate "$dir/rtl/nse_hold_crossing.sv" "assign dst_load = toggle_synced ^ toggle_seen;" \
        "logic toggle_late;
  always_ff @(posedge dst_clk) toggle_late <= dst_rst ? 1'b0 : toggle_seen;
  assign dst_load = toggle_seen ^ toggle_late;"
      test=cut
      bench=partition
      ;;
    saturate_send)
      # the saturating revision copies the status in every clk cycle
      mutate "$dir/rtl/sat/nse_partition.sv" \
        "assign status_send = (init_done & ~init_done_previous) | window_end_b3;" "assign status_send = 1'b1;"
      rtl_files=$sat_files
      test=saturate
      level=-O1
      extra=(+revision=saturating)
      ;;
    saturate_clear_reset)
      # The clear crossing's synchronizer leaves reset with its first stage
      # set, so the last clear mask is loaded again after every reset.
      sed -e 's/^module nse_sync2 /module nse_sync2_set /' -e "s/stage1 <= 1'b0;/stage1 <= 1'b1;/" \
        rtl/nse_sync2.sv >> "$dir/rtl/nse_sync2.sv"
      sed -e 's/^module nse_hold_crossing /module nse_hold_crossing_set /' \
        -e 's/nse_sync2 u_toggle_sync/nse_sync2_set u_toggle_sync/' \
        rtl/nse_hold_crossing.sv >> "$dir/rtl/nse_hold_crossing.sv"
      mutate "$dir/rtl/sat/nse_partition.sv" "nse_hold_crossing #(
    .WIDTH  (LANES),
    .GATHER (1'b1)
  ) u_clear_crossing" "nse_hold_crossing_set #(
    .WIDTH  (LANES),
    .GATHER (1'b1)
  ) u_clear_crossing"
      rtl_files=$sat_files
      test=saturate
      level=-O1
      extra=(+revision=saturating)
      ;;
    saturate_clear_wins)
      # a clear wins over a new overflow in the same clk cycle
      mutate "$dir/rtl/sat/nse_partition.sv" \
        "overflow_flags <= (overflow_flags & ~(clear_load ? clear_held : '0)) | lane_overflow;" \
        "overflow_flags <= (overflow_flags | lane_overflow) & ~(clear_load ? clear_held : '0);"
      rtl_files=$sat_files
      test=saturate
      level=-O1
      extra=(+revision=saturating)
      ;;
    saturate_last_cycle)
      # an overflow in a window's last cycle keeps its lane held into the next window
      mutate "$dir/rtl/sat/nse_bin_engine.sv" "    if (rst || hold_release)
      hold_off <= 1'b0;
    else if (valid_b2 && overflow_b2)
      hold_off <= 1'b1;" "    if (rst)
      hold_off <= 1'b0;
    else if (valid_b2 && overflow_b2)
      hold_off <= 1'b1;
    else if (hold_release)
      hold_off <= 1'b0;"
      rtl_files=$sat_files
      test=saturate
      level=-O1
      extra=(+revision=saturating)
      ;;
    crossing_reset_apart)
      # The clk side's crossing reset follows the pins alone and leaves reset
      # before the ring_clk side's request ends, so a minimum ring reset can
      # clear the flag clear's toggle while its receiver is out of reset.
      mutate "$dir/rtl/nse_reset_ctrl.sv" \
        "assign cross_reset = core_reset | ring_reset_core | (ring_cross_in_core & ~test_mode);" \
        "assign cross_reset = core_reset | ring_reset_core;"
      rtl_files=$sat_files
      test=flag_reset
      level=-O1
      extra=(+revision=saturating)
      ;;
    saturate_wrap)
      # the saturating revision's lanes keep writing after an overflow, so the counts wrap
      mutate "$dir/rtl/sat/nse_bin_engine.sv" "bank_b2 == 1'(bank) && !overflow_b2 && !hold_off;" "bank_b2 == 1'(bank);"
      rtl_files=$sat_files
      test=saturate
      level=-O1
      extra=(+revision=saturating)
      ;;
    first_node_write)
      # the ring node of partition x0 (hop 1) never takes a write, so its flag clears are dropped
      rename_module rtl/nse_ring_node.sv nse_ring_node nse_ring_node_unwritable
      mutate "$dir/nse_ring_node_unwritable.sv" "write_allowed <= frame_write && reg_known && reg_writable;" \
        "write_allowed <= 1'b0;"
      rename_module rtl/sat/nse_partition.sv nse_partition nse_partition_x0
      mutate "$dir/nse_partition_x0.sv" "nse_ring_node u_ring_node" "nse_ring_node_unwritable u_ring_node"
      cat "$dir/nse_ring_node_unwritable.sv" >> "$dir/rtl/nse_ring_node.sv"
      cat "$dir/nse_partition_x0.sv" >> "$dir/rtl/sat/nse_partition.sv"
      own_partition u_part_x0 nse_partition_x0
      rtl_files=$sat_files
      test=saturate
      level=-O1
      extra=(+revision=saturating)
      ;;
    first_clear_seen)
      # The flag clear receiver of partition x0 clears its last-seen toggle
      # out of reset rather than in it, so it loads while the toggle is high
      # and never returns a flip: the crossing takes no clear after a reset.
      rename_module rtl/nse_hold_crossing.sv nse_hold_crossing nse_hold_crossing_unseen
      mutate "$dir/nse_hold_crossing_unseen.sv" "    if (dst_rst)
      toggle_seen <= 1'b0;" "    if (!dst_rst)
      toggle_seen <= 1'b0;"
      rename_module rtl/sat/nse_partition.sv nse_partition nse_partition_x0
      mutate "$dir/nse_partition_x0.sv" "nse_hold_crossing #(
    .WIDTH  (LANES),
    .GATHER (1'b1)
  ) u_clear_crossing" "nse_hold_crossing_unseen #(
    .WIDTH  (LANES),
    .GATHER (1'b1)
  ) u_clear_crossing"
      cat "$dir/nse_hold_crossing_unseen.sv" >> "$dir/rtl/nse_hold_crossing.sv"
      cat "$dir/nse_partition_x0.sv" >> "$dir/rtl/sat/nse_partition.sv"
      own_partition u_part_x0 nse_partition_x0
      rtl_files=$sat_files
      test=saturate
      level=-O1
      extra=(+revision=saturating)
      ;;
    last_clear_return)
      # The returned toggle of partition y3's (hop 5) flag clear crossing has
      # its first stage stuck at 0, so after the send that follows a reset
      # the sender never sees the crossing idle again.
      rename_module rtl/nse_sync2.sv nse_sync2 nse_sync2_low
      mutate "$dir/nse_sync2_low.sv" "stage1 <= d;" "stage1 <= 1'b0;"
      rename_module rtl/nse_hold_crossing.sv nse_hold_crossing nse_hold_crossing_unreturned
      mutate "$dir/nse_hold_crossing_unreturned.sv" "nse_sync2 u_seen_sync" "nse_sync2_low u_seen_sync"
      rename_module rtl/sat/nse_partition.sv nse_partition nse_partition_y3
      mutate "$dir/nse_partition_y3.sv" "nse_hold_crossing #(
    .WIDTH  (LANES),
    .GATHER (1'b1)
  ) u_clear_crossing" "nse_hold_crossing_unreturned #(
    .WIDTH  (LANES),
    .GATHER (1'b1)
  ) u_clear_crossing"
      cat "$dir/nse_sync2_low.sv" >> "$dir/rtl/nse_sync2.sv"
      cat "$dir/nse_hold_crossing_unreturned.sv" >> "$dir/rtl/nse_hold_crossing.sv"
      cat "$dir/nse_partition_y3.sv" >> "$dir/rtl/sat/nse_partition.sv"
      own_partition u_part_y3 nse_partition_y3
      rtl_files=$sat_files
      test=saturate
      level=-O1
      extra=(+revision=saturating)
      ;;
    *)
      echo "negative: unknown case $name"
      exit 2
      ;;
  esac
  if [ "$bench" = partition ]; then build_partition "$dir"; else build "$dir"; fi
  expect_fail "$dir" "$test" "${extra[@]}" || failed=1
done
exit $failed
