#!/bin/bash
# Runs one bench in the simulator and passes only on the bench's own verdict.
# The simulator exits 0 after the bench prints BENCH FAIL, so the run passes
# only when the simulator exits 0, no line holds BENCH FAIL and the last line
# is BENCH PASS. Usage: bench_run.sh LOG COMMAND...
log=$1
shift
if [ -z "$log" ] || [ $# -eq 0 ]; then
  echo "bench_run: usage: bench_run.sh LOG COMMAND..."
  exit 2
fi
set -o pipefail
"$@" 2>&1 | tee "$log"
status=$?
last=$(tail -n 1 "$log")
if [ $status -ne 0 ]; then
  echo "bench_run: FAIL: the simulator exited with $status (log: $log)"
  exit 1
fi
if grep -q 'BENCH FAIL' "$log"; then
  echo "bench_run: FAIL: the bench printed BENCH FAIL (log: $log)"
  exit 1
fi
if [ "$last" != "BENCH PASS" ]; then
  echo "bench_run: FAIL: the last line is not BENCH PASS but '$last' (log: $log)"
  exit 1
fi
echo "bench_run: PASS (log: $log)"
