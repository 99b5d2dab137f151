#!/usr/bin/env bash
# Scan flush of every chain
# usage: scan_flush.sh partition|top [break]
set -uo pipefail
cd "$(dirname "$0")/.."
source checks/common.sh

level=$1
mode=${2:-}
CHECKS_NAME=scan_$level
out=${CHECKS_OUT:-build/checks/scan}/$level
threads=${CHECKS_THREADS:-2}
partition_odb=${CHECKS_PARTITION_ODB:-build/nse_partition/final.odb}
top_odb=${CHECKS_TOP_ODB:-build/nse_top/final.odb}
mkdir -p "$out"

library=$FLOW_HOME/platforms/asap7/lib/NLDM

# write a netlist and walk its chains
chains() {
  local odb=$1 name=$2
  shift 2
  progress "walking the chains of $odb"
  if ! env SCAN_ODB="$odb" SCAN_NETLIST="$out/$name.v" SCAN_CHAINS="$out/$name.chains" "$@" \
      openroad -no_init -no_splash -exit -threads "$threads" checks/scan_chains.tcl > "$out/$name.walk.log" 2>&1; then
    tail -n 5 "$out/$name.walk.log"
    return 1
  fi
  grep '^scan chains: ' "$out/$name.walk.log" | grep -v 'reading\|wrote'
}

# judge the walk: every chain from its scan_in to its scan_out, every scan flop on one
judge_walk() {
  local chains=$1
  awk '$1 == "chain" && $7 != "scan_out[" $2 "]" { broken++ }
       $1 == "chain" { count++ }
       $1 == "scan_flops" { total = $2 }
       $1 == "covered" { covered = $2 }
       $1 == "collisions" { collisions = $2 }
       END { printf "%d %d %d %d %d\n", count, broken, covered, total, collisions }' "$chains"
}

progress "level $level${mode:+, $mode}"
if [ "$level" = partition ]; then
  if [ ! -f "$partition_odb" ]; then
    item MISS scan_partition_walk "no database $partition_odb"
    exit 0
  fi
  chains "$partition_odb" nse_partition SCAN_BREAK=$([ "$mode" = break ] && echo 1 || echo 0) \
    || { item MISS scan_partition_walk "walk failed, see $out/nse_partition.walk.log"; exit 0; }
  chain_file=$out/nse_partition.chains
  netlists=("$out/nse_partition.v")
  chain_count=2
  options=()
else
  for path in "$partition_odb" "$top_odb"; do
    if [ ! -f "$path" ]; then
      item MISS scan_top_walk "no database $path"
      exit 0
    fi
  done
  chains "$partition_odb" nse_partition || { item MISS scan_top_walk "partition walk failed, see $out/nse_partition.walk.log"; exit 0; }
  chains "$top_odb" nse_top SCAN_PARTITION_CHAINS="$out/nse_partition.chains" \
    || { item MISS scan_top_walk "walk failed, see $out/nse_top.walk.log"; exit 0; }
  chain_file=$out/nse_top.chains
  netlists=("$out/nse_partition.v" "$out/nse_top.v")
  chain_count=16
  options=(-DSCAN_TOP --hierarchical)
fi

read -r count broken covered total collisions < <(judge_walk "$chain_file")
if [ "$count" -eq "$chain_count" ] && [ "$broken" -eq 0 ] && [ "$covered" -eq "$total" ] && [ "$total" -gt 0 ]; then
  item PASS "scan_${level}_walk" "$count chains from scan_in to scan_out, $covered of $total scan flops on them"
else
  item MISS "scan_${level}_walk" "$count chains ($chain_count planned), $broken broken, $covered of $total scan flops on them"
fi

# The netlist as written must be legal Verilog: no net named like a port it is not on, no cell named like a net.
clashes=$(awk '$1 == "clashes" { print $2 }' "$chain_file")
if [ "$collisions" = 0 ] && [ "$clashes" = 0 ]; then
  item PASS "scan_${level}_netlist" "no net named like a port that it is not on, no cell named like a net"
else
  item MISS "scan_${level}_netlist" "$collisions nets named like a port that they are not on \
($(awk '$1 == "collisions" { $1 = $2 = ""; print }' "$chain_file" | xargs)), ${clashes:-unknown} cells named like a net \
($(awk '$1 == "clashes" { $1 = $2 = ""; print }' "$chain_file" | xargs)); the simulation renames the cells"
fi

# cell models from the typical LVT, SLVT and RVT Liberty (the partition's hold round swaps cells to RVT), with the clock
# gates and latches written by hand
# The models are kept for the next level's run, and written again whenever the list of Liberty files changes, so that a
# model file from an older list (one without RVT stopped the build at the first RVT cell) is never reused.
script=""
for flavor in LVT SLVT RVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for path in "$library"/asap7sc7p5t_${group}_${flavor}_TT_nldm_*; do
      script+="read_liberty -ignore_miss_func $path; "
    done
  done
done
if [ ! -s "$out/../cells.v" ] || [ "$(cat "$out/../cells.v.key" 2>/dev/null)" != "$script" ]; then
  progress "writing cell models from Liberty"
  yosys -q -p "$script delete ICG* DLL* DHL*; write_verilog -noattr $out/../cells.v.tmp" > "$out/yosys.log" 2>&1 \
    || { item MISS "scan_${level}_models" "yosys failed, see $out/yosys.log"; exit 0; }
  mv "$out/../cells.v.tmp" "$out/../cells.v"
  printf '%s' "$script" > "$out/../cells.v.key"
fi

# build the testbench
max_length=$(awk '$1 == "chain" && $3 > max { max = $3 } END { print max + 64 }' "$chain_file")
progress "building the flush testbench with Verilator"
start=$SECONDS
if ! verilator --binary --timing --threads 1 -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_flush_tb "${options[@]+"${options[@]}"}" -CFLAGS -O1 \
    checks/scan_flush.vlt "$out/../cells.v" checks/scan_cells.sv macros/fakeregfile_64x64.sv "${netlists[@]}" checks/scan_flush_tb.sv \
    --Mdir "$out/obj" -o scan_flush > "$out/verilator.log" 2>&1; then
  tail -n 20 "$out/verilator.log"
  item MISS "scan_${level}_build" "Verilator failed, see $out/verilator.log"
  exit 0
fi
progress "built in $((SECONDS - start)) s"

# shift every chain
start=$SECONDS
"$out/obj/scan_flush" +max_length="$max_length" > "$out/flush.log" 2>&1
status=$?
grep -v '^scan_flush: cycle' "$out/flush.log" | head -n 40
progress "simulated in $((SECONDS - start)) s, exit $status"

# compare each chain's measured length and polarity with the walk
while read -r tag index flops latches inverted first end; do
  [ "$tag" = chain ] || continue
  key=scan_${level}_chain$index
  expected="$flops flops, $([ "$inverted" = 1 ] && echo inverted || echo not inverted)"
  line=$(grep "^scan_flush: chain $index " "$out/flush.log")
  if [[ $line =~ length\ ([0-9]+)\ inverted\ ([01]) ]]; then
    length=${BASH_REMATCH[1]}
    seen_inverted=${BASH_REMATCH[2]}
    measured="pattern out after $length cycles, $([ "$seen_inverted" = 1 ] && echo inverted || echo not inverted)"
    if [ "$length" = "$flops" ] && [ "$seen_inverted" = "$inverted" ] && [ "$end" = "scan_out[$index]" ]; then
      item PASS "$key" "$measured, walk gives $expected"
    else
      item MISS "$key" "$measured, walk gives $expected to $end"
    fi
  elif [ -n "$line" ]; then
    item MISS "$key" "${line#scan_flush: chain $index }, walk gives $expected"
  else
    item MISS "$key" "no measurement in $out/flush.log (exit $status)"
  fi
done < "$chain_file"
exit 0
