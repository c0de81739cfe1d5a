#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends on a pass/fail count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
chain=${CI_NAME:-ci}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "$chain: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$chain: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

for target in $CI_STEPS; do
  step "$target" make "$target"
done

echo "$chain: failed steps: ${failures[*]:-none}"
echo "$chain: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
