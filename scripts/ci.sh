#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : run the CI steps and count passes and failures
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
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
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

for entry in "$@"; do
  step "${entry%%=*}" make --no-print-directory "${entry#*=}"
done

echo
[ ${#failures[@]} -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
