#!/usr/bin/env bash
# Steps of a CI run
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failures=()

# Run one named step and keep its log
step() {
  local name=$1
  shift
  local log="$build/ci/$name.log"
  local start=$SECONDS
  echo "-- $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

for step_line in "$@"; do
  eval "step $step_line"
done

echo
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
