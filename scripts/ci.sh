#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# require a verdict line in a sign-off log
verdict() {
  local log=$1
  shift
  "$@" | tee "$log"
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

step model-test python3 -m pytest -q tests
step function-partition verdict build/ci/function-partition.verdict \
  signoff run signoff/nse_partition.toml -j 8 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci-function-nse_partition
step function-top verdict build/ci/function-top.verdict \
  signoff run signoff/nse_top.toml -j 8 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci-function-nse_top
step partition-place make partition-place
step floorplan-check make partition-check
step early-partition verdict build/ci/early-partition.verdict \
  signoff run signoff/nse_partition.toml -j 8 --early build/nse_partition/placed.odb --out build/signoff/ci-early-nse_partition
step top-synth make top-synth
step early-top verdict build/ci/early-top.verdict \
  signoff run signoff/nse_top.toml -j 8 --early build/nse_top/synth.v --out build/signoff/ci-early-nse_top

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
