#!/usr/bin/env bash
# Verdict of one own check
# usage: verdict.sh NAME RESULTS KEY...
set -uo pipefail
name=$1
results=$2
shift 2
pending=${CHECKS_PENDING:-signoff/pending}

# An own key has no colon, and a row may use * in it.
patterns=()
if [ -f "$pending" ]; then
  while read -r key _; do
    case "$key" in ''|'#'*|*:*) continue ;; esac
    patterns+=("$key")
  done < "$pending"
fi

is_pending() {
  local pattern
  for pattern in "${patterns[@]+"${patterns[@]}"}"; do
    # shellcheck disable=SC2053
    [[ $1 == $pattern ]] && return 0
  done
  return 1
}

passed=0
listed=0
failed=0

# judge one result line
judge() {
  local status=$1 key=$2 text=$3
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  elif is_pending "$key"; then
    listed=$((listed + 1))
    echo "$name: MISS $key (listed in $pending)  $text"
  else
    failed=$((failed + 1))
    echo "$name: MISS $key  $text"
  fi
}

# Every expected item must have a result, because a crash or an unread report leaves it out.
touch "$results"
for key in "$@"; do
  if ! grep -q "^[A-Z]* $key " "$results"; then
    judge MISS "$key" "no result: the check did not measure it"
  fi
done
while read -r status key text; do
  case "$status" in
    PASS|MISS) judge "$status" "$key" "$text" ;;
    *) judge MISS "unparsed" "line '$status $key $text'" ;;
  esac
done < "$results"

echo "$name: $passed PASS, $((listed + failed)) MISS ($listed listed as pending)"
[ "$failed" -eq 0 ]
