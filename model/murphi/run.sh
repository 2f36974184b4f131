#!/usr/bin/env bash
set -u

models="ebs_messages ebs_release"
source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 2
  fi
done

mkdir -p "$build_dir" || exit 2
echo "model: $(rumur --version 2>&1 | head -n 1)"

passed=0
failed=0
for model in $models; do
  log="$build_dir/$model.log"
  rm -f "$build_dir/$model.c" "$build_dir/$model" "$log"

  if ! rumur --threads "$threads" --deadlock-detection stuttering \
       --output "$build_dir/$model.c" "$source_dir/$model.m"; then
    echo "model: $model FAIL (rumur)"
    failed=$((failed + 1))
    continue
  fi

  if ! cc -O2 -mcx16 -o "$build_dir/$model" "$build_dir/$model.c" -lpthread; then
    echo "model: $model FAIL (cc)"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build_dir/$model" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -n 1 | grep -Eo '[0-9]+')

  # a pass needs both the exit status and the verifier's own verdict
  if [ "$status" -eq 124 ]; then
    echo "model: $model FAIL (timeout after ${limit} s)"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model: $model FAIL (status $status, ${seconds} s, see $log)"
    grep -m 1 -A 2 -E 'error|failed' "$log"
    failed=$((failed + 1))
  else
    echo "model: $model PASS (${states:-unknown} states, ${seconds} s)"
    passed=$((passed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
