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

# Thread counts of the recorded runs (partition-32, top-21, partition-33-sat, handoff-07): the routers and repairs are
# repeatable only at a fixed count, so the figures that runs/signoff.csv and signoff/pending hold come back only at these.
cores=(PARTITION_CORES=8 TOP_CORES=7 SAT_CORES=6 HANDOFF_THREADS=2)

# build every level of both revisions to GDS, the partition's views first. The saturating revision is an ECO of the
# base partition's final database, and its top is the base top's layout with that partition merged.
step partition-final make partition-final "${cores[@]}"
step partition-views make partition-views "${cores[@]}"
step top-final make top-final "${cores[@]}"
step partition-eco-sat make partition-eco-sat "${cores[@]}"
step partition-sat-views make handoff-sat-views "${cores[@]}"
step top-sat-final make top-sat-final "${cores[@]}"

# The hand-off folders of both revisions, whose LEF, Liberty and SDC the top's sign-off compares with the committed views
# ([[rebuilt]]). Every database of this run is built from this commit.
run_name=${SIGNOFF_RUN:-signoff}
commit=$(git rev-parse --short HEAD)
step handoff make handoff "${cores[@]}" HANDOFF_RUN="$run_name" HANDOFF_TOP_RUN="$run_name" HANDOFF_TOP_COMMIT="$commit" \
  HANDOFF_PARTITION_RUN="$run_name" HANDOFF_PARTITION_COMMIT="$commit" \
  HANDOFF_SAT_PARTITION_RUN="$run_name" HANDOFF_SAT_PARTITION_COMMIT="$commit"

# the command at each level of both revisions, then the own checks
step partition-signoff passed make partition-signoff "${cores[@]}"
step top-signoff passed make top-signoff "${cores[@]}"
step partition-sat-signoff passed make partition-sat-signoff "${cores[@]}"
step top-sat-signoff passed make top-sat-signoff "${cores[@]}"
step reset-x bash scripts/check_reset_x.sh
step own-checks make check-all

echo "signoff: failed steps: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
