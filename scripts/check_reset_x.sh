#!/usr/bin/env bash
# Four-state reset check in Icarus
# usage: check_reset_x.sh [RTL_DIR] [BUILD_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
build=${2:-build/xcheck}
mkdir -p "$build"

# take the design's file list and map it onto the RTL folder
files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl_dir/', 1) for f in json.load(open('designs/nse_top.json'))['files']))")

echo "xcheck: compiling with Icarus"
iverilog -g2012 -o "$build/xcheck.vvp" -s nse_reset_x_tb $files macros/fakeregfile_64x64.sv tests/xcheck/nse_reset_x_tb.sv

echo "xcheck: simulating"
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^xcheck: PASS" "$build/xcheck.log"
