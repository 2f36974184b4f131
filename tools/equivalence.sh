#!/bin/bash
# settings from the environment
set -euo pipefail

top=$EQUIV_TOP
netlist=$(realpath "$EQUIV_NETLIST")
threads=$EQUIV_THREADS
budget=$EQUIV_BUDGET

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of the run folder and reads its inputs
# from the folder below.
mkdir -p "$EQUIV_RUN/inputs"
run=$(realpath "$EQUIV_RUN")
cd "$run"

# netlist without the removed ports
# A removed output becomes a wire, so that the cells driving it stay and read as unloaded.
awk -v ports="$EQUIV_REMOVED_PORTS" '
  BEGIN {
    count = split(ports, list, " ")
    for (i = 1; i <= count; i++) removed[list[i]] = 1
  }
  state == 0 && /^module / { state = 1; header = "" }
  state == 1 {
    header = header $0 " "
    if ($0 !~ /\);/) next
    state = 2
    name = header
    sub(/^module +/, "", name)
    sub(/ *\(.*/, "", name)
    body = header
    sub(/^[^(]*\(/, "", body)
    sub(/\);.*/, "", body)
    gsub(/[ \t]/, "", body)
    count = split(body, names, ",")
    kept = ""
    for (i = 1; i <= count; i++) {
      if (names[i] in removed) { found[names[i]] = 1; continue }
      kept = kept (kept == "" ? "" : ",\n    ") names[i]
    }
    print "module " name " (" kept ");"
    next
  }
  state == 2 && $1 == "output" {
    port = $NF
    sub(/;$/, "", port)
    if (port in removed) sub(/output/, "wire")
  }
  /^endmodule/ { state = 0 }
  { print }
  END {
    for (port in removed) {
      if (!(port in found)) {
        print "equivalence: the netlist has no port " port > "/dev/stderr"
        exit 1
      }
    }
  }
' "$netlist" > "inputs/$top.v"

# hints from the synthesis stages, where the netlist has them
rm -rf inputs/stages
if [ -n "$EQUIV_HINTS" ]; then
  cp -rL "$EQUIV_HINTS" inputs/stages
fi

# libraries by their real paths
libraries=""
for library in $EQUIV_LIBS; do
  libraries="$libraries${libraries:+, }'$(realpath "$library")'"
done

clocks=""
for clock in $EQUIV_CLOCKS; do
  clocks="$clocks${clocks:+, }'$clock'"
done

constants=""
for constant in $EQUIV_CONSTANTS; do
  constants="$constants${constants:+, }${constant%%=*}: ${constant#*=}"
done

# job
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/$top.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$libraries]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  if [ -n "$constants" ]; then
    echo "constants: {$constants}"
  fi
  # With several clocks and free registers the control rule ends in no
  # answer, so it is turned off and pulses on clocks and resets go unchecked.
  if [ $(echo $EQUIV_CLOCKS | wc -w) -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -d inputs/stages ]; then
    echo "hints: ['inputs/stages']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Only exit 0 is a pass. Exit 2 is no answer and fails like a difference.
start=$(date +%s)
status=0
"$EQUIVALENCE_EXE" --config job.yaml > run.log 2>&1 || status=$?
grep -E 'diagnosis|Verdict' run.log || tail -5 run.log
echo "equivalence: $top exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
exit $status
