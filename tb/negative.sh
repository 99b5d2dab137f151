#!/usr/bin/env bash
# Bench negative cases
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-3}
root=build/bench/negative
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(ring_idle accumulate_reset window_abort symbol_count partition_ring_idle status_toggle status_seen saturate_wrap)

base_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/nse_top.json'))['files']))")
sat_files=$(python3 -c "import json; d = json.load(open('designs/nse_partition_sat.json')); print(' '.join(d['files'] + d['bench']['files'][:-1]))")
partition_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/nse_partition.json'))['files']))")

# break one line of a copied RTL file, and fail if the line is not found
mutate() {
  local file=$1 old=$2 new=$3
  grep -qF -- "$old" "$file" || { echo "negative: '$old' not found in $file"; exit 1; }
  OLD=$old NEW=$new perl -0pi -e 's/\Q$ENV{OLD}\E/$ENV{NEW}/' "$file"
}

# build the bench on the copy
build() {
  local dir=$1
  echo "negative: building $dir"
  verilator --binary --timing -j "$jobs" -Wno-fatal --top-module nse_tb -Itb \
    $(for f in $rtl_files; do echo "$dir/$f"; done) macros/fakeregfile_64x64.sv tb/nse_tb.sv \
    --Mdir "$dir/obj" -o nse_tb > "$dir/build.log" 2>&1
}

# build the partition ring bench on the copy, under the same binary name
build_partition() {
  local dir=$1
  echo "negative: building the partition ring bench in $dir"
  verilator --binary --timing -j "$jobs" -Wno-fatal --top-module nse_partition_ring_tb \
    $(for f in $partition_files; do echo "$dir/$f"; done) macros/fakeregfile_64x64.sv tests/nse_partition_ring_tb.sv \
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
    saturate_wrap)
      # the saturating revision's lanes keep writing after an overflow, so the counts wrap
      mutate "$dir/rtl/sat/nse_bin_engine.sv" "bank_b2 == 1'(bank) && !overflow_b2 && !hold_off;" "bank_b2 == 1'(bank);"
      rtl_files=$sat_files
      test=saturate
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
