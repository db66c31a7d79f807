#!/usr/bin/env bash
# Store protocol models
set -u

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/.." && pwd)"
out="$root/build/model"
limit=300
threads=4
mkdir -p "$out"

# Fail at once when the checker is missing
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (apt-get install -y rumur gcc coreutils)"
    exit 1
  fi
done

passed=0
failed=0

for model in store_messages store_pipeline; do
  echo "== $model: generating the verifier"
  if ! rumur --threads "$threads" --output "$out/$model.c" "$here/$model.m" > "$out/$model.gen.log" 2>&1; then
    cat "$out/$model.gen.log"
    echo "FAIL: $model did not translate"
    failed=$((failed + 1))
    continue
  fi

  echo "== $model: compiling"
  # Keep -mcx16 for the lock-free state set, and never tune for the build host
  if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread > "$out/$model.cc.log" 2>&1; then
    grep -i error "$out/$model.cc.log" | head -20
    echo "FAIL: $model did not compile"
    failed=$((failed + 1))
    continue
  fi

  echo "== $model: checking (limit ${limit} s, $threads threads)"
  start=$(date +%s)
  timeout "$limit" "$out/$model" > "$out/$model.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$model.log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $model ran past ${limit} s"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$model.log" || [ -z "$states" ]; then
    grep -A3 'error trace for' "$out/$model.log" | head -4
    grep -E 'not hit|error\(s\) found' "$out/$model.log"
    echo "FAIL: $model (exit $status, $seconds s), log in $out/$model.log"
    failed=$((failed + 1))
  else
    echo "PASS: $model, $states"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
