#!/bin/bash
usage="usage: scan_shift.sh [-t TOP] NETLIST [NETLIST ...]   (SCAN_BUILD=DIR, default build/checks/scan)"
root=$(cd "$(dirname "$0")/.." && pwd)
export PYTHONDONTWRITEBYTECODE=1
top=ebs_top
if [ "$1" = "-t" ]; then
  top=$2
  shift 2
fi
if [ $# -eq 0 ]; then
  echo "$usage"
  echo "FAIL scan_shift: no netlist"
  exit 1
fi
for netlist in "$@"; do
  if [ ! -f "$netlist" ]; then
    echo "ERROR missing netlist $netlist"
    echo "FAIL scan_shift: missing input"
    exit 1
  fi
done
build=$(realpath -m "${SCAN_BUILD:-build/checks/scan}/$top")
rm -rf "$build"
mkdir -p "$build"

# bench: chains traced in the netlist, one pattern a chain
python3 "$root/tb/scan/scan_bench.py" --top "$top" --out "$build" "$@" | tee "$build/bench.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "FAIL scan_shift: no bench for $top"
  exit 1
fi

# cell models
# The kit's flops drive Q with no delay, so a bit can race through a clock buffer into the next flop of the chain.
# A run-time copy gives every Q and Q_N a delay of 0.1 ns.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$build/cells.v"
if ! grep -q 'buf #0.1 (Q, int_fwire_IQ)' "$build/cells.v"; then
  echo "ERROR the cell models have no flop output to delay"
  echo "FAIL scan_shift: no cell models"
  exit 1
fi

# shift mode: scan_en = test_mode = 1
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "$build/scan_tb.v"
  for netlist in "$@"; do realpath "$netlist"; done
  printf '%s\n' "$build/cells.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
} > "$build/files.f"

# the simulator and its command line come from the tool settings
cat > "$build/run.mk" <<MAKE
include $root/tools/tools.mk
run:
	@test -n "\$(SIMULATOR_EXE)" || (echo "ERROR no simulator found"; exit 1)
	cd $build && \$(call simulate,$build/files.f,scan_tb,1)
MAKE
timeout 3600 make --no-print-directory -f "$build/run.mk" run > "$build/run.log" 2>&1
status=$?
grep -E '^(CHAIN|ERROR|SHIFT)' "$build/run.log" | head -60
if [ $status -ne 0 ] || ! grep -q '^SHIFT PASS' "$build/run.log"; then
  grep -q '^SHIFT ' "$build/run.log" || tail -20 "$build/run.log"
  echo "FAIL scan_shift: $top (see $build/run.log)"
  exit 1
fi
echo "PASS scan_shift: every chain of $top shifts its pattern through"
exit 0
