#!/bin/bash
# usage: scripts/xprop_check.sh [--out DIR] [--rtl DIR] [--mixed] [NETLIST.v ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/xprop
rtl=$root/rtl
netlists=()
mixed=0
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --rtl) rtl=$(realpath -m "$2"); shift 2 ;;
    --mixed) mixed=1; shift ;;
    -*) echo "xprop: unknown option $1"; echo "XPROP FAIL"; exit 2 ;;
    *) netlists+=("$(realpath -m "$1")"); shift ;;
  esac
done

fail() {
  echo "xprop: $*"
  echo "XPROP FAIL"
  exit 1
}

command -v make > /dev/null || fail "make not found"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# sources: the design, or the netlists given, then the kit's models and the bench
# With --mixed the netlists stand in for the RTL of the modules that they define, such as a routed tile under the RTL top.
sources=()
if [ $mixed -eq 1 ] && [ ${#netlists[@]} -eq 0 ]; then
  fail "--mixed needs a netlist"
fi
replaced=()
swapped=0
for netlist in "${netlists[@]}"; do
  test -f "$netlist" || fail "$netlist not found"
  replaced+=($(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$netlist"))
done
if [ ${#netlists[@]} -eq 0 ] || [ $mixed -eq 1 ]; then
  test -f "$rtl/ebs_pkg.sv" || fail "$rtl/ebs_pkg.sv not found"
  sources+=("$rtl/ebs_pkg.sv")
  for file in "$rtl"/*.sv; do
    module=$(basename "$file" .sv)
    [ "$file" = "$rtl/ebs_pkg.sv" ] && continue
    if [ ${#replaced[@]} -gt 0 ] && printf '%s\n' "${replaced[@]}" | grep -qx "$module"; then
      grep -q "^\s*module\s\+$module\b" "$file" || fail "$file does not define $module"
      echo "xprop: $module from the netlist"
      swapped=$((swapped + 1))
      continue
    fi
    sources+=("$file")
  done
  if [ $mixed -eq 1 ] && [ $swapped -eq 0 ]; then
    fail "the netlists define no module of the RTL"
  fi
fi
sources+=("${netlists[@]}")
sources+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
sources+=("$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v")
sources+=("$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/tb/ebs_xprop_tb.sv")
for file in "${sources[@]}"; do
  test -f "$file" || fail "$file not found"
done

mkdir -p "$out"
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${sources[@]}"
} > "$out/files.f"

# the simulator and its command line come from the tool settings
cat > "$out/run.mk" <<MAKE
include $root/tools/tools.mk
run:
	@test -n "\$(SIMULATOR_EXE)" || (echo "xprop: no simulator found"; exit 1)
	cd $out && \$(call simulate,$out/files.f,ebs_xprop_tb,1)
MAKE

status=0
make --no-print-directory -f "$out/run.mk" run > "$out/sim.log" 2>&1 || status=$?
grep -E "^unknown control|no simulator|rror" "$out/sim.log" | head -20 || true
if [ $status -ne 0 ]; then
  tail -5 "$out/sim.log"
  fail "the simulation ended with status $status (log: $out/sim.log)"
fi
grep -q "^XPROP PASS" "$out/sim.log" || fail "the simulation did not report a pass (log: $out/sim.log)"
grep "after reset" "$out/sim.log"
echo "XPROP PASS"
