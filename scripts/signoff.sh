#!/usr/bin/env bash
# Full sign-off build
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-all

failed=()

# run one step, keep going on a failure
step() {
  local name=$1
  shift
  echo "signoff: step $name"
  local start=$SECONDS
  if "$@" > "build/signoff-all/$name.log" 2>&1; then
    echo "signoff: step $name passed in $((SECONDS - start)) s"
  else
    failed+=("$name")
    echo "signoff: step $name FAILED in $((SECONDS - start)) s; last lines of build/signoff-all/$name.log:"
    tail -n 20 "build/signoff-all/$name.log"
  fi
}

# require the verdict PASS of a sign-off run
passed() {
  "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# build every level to GDS, the partition's views first
step partition-final make partition-final
step partition-views make partition-views
step top-final make top-final

# the command at each level, then the own checks
step partition-signoff passed make partition-signoff
step top-signoff passed make top-signoff
step reset-x bash scripts/check_reset_x.sh
step own-checks make check-all

echo "signoff: failed steps: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
