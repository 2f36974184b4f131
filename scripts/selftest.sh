#!/bin/bash
# usage: scripts/selftest.sh   (SELFTEST_BUILD=DIR, default build/checks/selftest; STA=sta)
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/scripts
build=${SELFTEST_BUILD:-$root/build/checks/selftest}
sta=${STA:-sta}
rm -rf "$build"
mkdir -p "$build"
cd "$root" || exit 1
passed=0
failed=0

# expect STATUS NAME COMMAND...: the command's exit status must be STATUS (0, or 1 for a miss)
expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$build/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    passed=$((passed + 1))
    echo "ok   $name (exit $got): $(grep -E '^(XPROP )?(PASS|FAIL)( |$)' "$build/$name.log" | tail -1)"
  else
    failed=$((failed + 1))
    echo "MISS $name: exit $got, expected $want; see $build/$name.log"
  fi
}

# crossbar latency
expect 0 xbar_good python3 scripts/xbar_latency.py --top "$cases/xbar/top_good.v" --tile "$cases/xbar/tile.v"
expect 1 xbar_five_registers python3 scripts/xbar_latency.py --top "$cases/xbar/top_five.v" --tile "$cases/xbar/tile.v"
expect 1 xbar_missing python3 scripts/xbar_latency.py --top "$cases/xbar/absent.v" --tile "$cases/xbar/tile.v"

# power table by unit and kind (inputs written by tests/cases/scripts/power/make_cases.py)
power_args="--level tile --netlist $cases/power/tile.v --run selftest"
expect 0 power_good python3 scripts/power_table.py $power_args --instances "$cases/power/instances.tsv" --activity "$cases/power/activity.tcl"
expect 1 power_unparsed python3 scripts/power_table.py $power_args --instances "$cases/power/instances.tsv" --activity "$cases/power/activity_unparsed.tcl"
expect 1 power_unknown_instance python3 scripts/power_table.py $power_args --instances "$cases/power/instances_extra.tsv" --activity "$cases/power/activity.tcl"

# hold-buffer share
expect 0 hold_good python3 scripts/hold_share.py --def "$cases/hold/good.def"
expect 1 hold_over python3 scripts/hold_share.py --def "$cases/hold/over.def"
expect 1 hold_missing python3 scripts/hold_share.py --def "$cases/hold/absent.def"

# layers of the H-tree's leaf nets
expect 0 htree_good python3 scripts/htree_leaves.py --def "$cases/htree/good.def"
expect 1 htree_low python3 scripts/htree_leaves.py --def "$cases/htree/low.def"
expect 1 htree_missing python3 scripts/htree_leaves.py --def "$cases/htree/absent.def"

# channels and utilization
expect 0 channels_good python3 scripts/channels.py --def "$cases/channels/good.def"
expect 1 channels_wide python3 scripts/channels.py --def "$cases/channels/wide.def"
expect 0 channels_soft_blockage python3 scripts/channels.py --def "$cases/channels/soft.def"
expect 1 channels_blocked python3 scripts/channels.py --def "$cases/channels/blocked.def"
expect 1 channels_missing python3 scripts/channels.py --def "$cases/channels/absent.def"

# electromigration
expect 0 em_good python3 scripts/em_check.py --def "$cases/em/grid.def" --current "$cases/em/good/VDD.current.csv"
expect 1 em_over python3 scripts/em_check.py --def "$cases/em/grid.def" --current "$cases/em/over/VDD.current.csv"
expect 1 em_over_pin python3 scripts/em_check.py --def "$cases/em/grid.def" --current "$cases/em/over_pin/VDD.current.csv"
expect 1 em_stray python3 scripts/em_check.py --def "$cases/em/grid.def" --current "$cases/em/stray/VDD.current.csv"
expect 1 em_missing python3 scripts/em_check.py --def "$cases/em/grid.def" --current "$cases/em/absent/VDD.current.csv"

# flat timing and the clock tree, on a four-tile model with one SRAM a tile
model_groups='xs_in {xs_in*} xs_out {xs_out*}'
flat() {
  env FLAT_TOP_NETLIST="${top_netlist:-$cases/flat/$1.v}" FLAT_TOP_SPEF="${top_spef:-$cases/flat/$1.spef}" \
    FLAT_PORT_GROUPS="${groups:-$model_groups}" FLAT_UNTIMED_GROUPS="${untimed:-none}" FLAT_HELD_PATH="${held:-none}" \
    FLAT_TILE_NETLIST="$cases/flat/tile.v" FLAT_TILE_SPEF="${tile_spef:-$cases/flat/tile.spef}" \
    FLAT_SDC_DIR="$cases/flat" FLAT_OUT="$build/flat_$1" "$sta" -no_init -exit "scripts/$2"
}
expect 0 flat_timing_good flat top_good flat_timing.tcl
expect 1 flat_timing_late_hub flat top_late flat_timing.tcl
groups="xs_in {xs_in*} clock {clk}" expect 1 flat_timing_group_without_path flat top_good flat_timing.tcl
untimed=xs_in expect 1 flat_timing_tie_with_path flat top_good flat_timing.tcl
held='u_apb_regs.hold_address* u_counters.read_data*' expect 1 flat_timing_held_path_missing flat top_good flat_timing.tcl
expect 0 clock_report_good flat top_good clock_report.tcl

# parasitics missing on one side of a tile edge, or on the h-tree
drop_net() { awk -v net="$2" '$1 == "*D_NET" { skip = ($2 == net) } !skip { print } $1 == "*END" && skip { skip = 0 }' "$1"; }
drop_net "$cases/flat/top_good.spef" 'spread_out[0]' > "$build/top_without_spread_out.spef"
drop_net "$cases/flat/top_good.spef" trunk > "$build/top_without_trunk.spef"
drop_net "$cases/flat/tile.spef" xs_out0 > "$build/tile_without_xs_out.spef"
top_spef=$build/top_without_spread_out.spef expect 1 flat_timing_top_half_missing flat top_good flat_timing.tcl
tile_spef=$build/tile_without_xs_out.spef expect 1 flat_timing_tile_half_missing flat top_good flat_timing.tcl
top_spef=$build/top_without_spread_out.spef expect 1 clock_report_top_half_missing flat top_good clock_report.tcl
tile_spef=$build/tile_without_xs_out.spef expect 1 clock_report_tile_half_missing flat top_good clock_report.tcl
top_spef=$build/top_without_trunk.spef expect 1 clock_report_trunk_missing flat top_good clock_report.tcl
expect 1 clock_report_late_hub flat top_late clock_report.tcl

# parasitics that name a pin of an instance the netlist lacks (an antenna diode left out of a netlist)
add_pin() { awk -v net="$2" '{ print } $1 == "*D_NET" { found = ($2 == net) } found && $1 == "*CONN" { print "*I ghost_antenna:A I"; found = 0 }' "$1"; }
add_pin "$cases/flat/top_good.spef" trunk > "$build/top_ghost_pin.spef"
add_pin "$cases/flat/tile.spef" xs_out0 > "$build/tile_ghost_pin.spef"
grep -q '^\*I ghost_antenna:A I$' "$build/top_ghost_pin.spef" && grep -q '^\*I ghost_antenna:A I$' "$build/tile_ghost_pin.spef" \
  || { echo "MISS: the ghost pin was not added to the model's parasitics"; failed=$((failed + 1)); }
top_spef=$build/top_ghost_pin.spef expect 1 flat_timing_top_unknown_instance flat top_good flat_timing.tcl
tile_spef=$build/tile_ghost_pin.spef expect 1 flat_timing_tile_unknown_instance flat top_good flat_timing.tcl
top_spef=$build/top_ghost_pin.spef expect 1 clock_report_top_unknown_instance flat top_good clock_report.tcl
tile_spef=$build/tile_ghost_pin.spef expect 1 clock_report_tile_unknown_instance flat top_good clock_report.tcl

# a net from one tile's pin straight to another's, with no top cell on it: tile 3's output drives tile 0's
# input, and the hub register that drove tile 0 takes its own output; the same net without its top parasitics
sed 's/\.xs_in0(spread_in\[0\])/.xs_in0(spread_out[3])/; s/\.D(spread_out\[3\])/.D(spread_in[0])/' \
  "$cases/flat/top_good.v" > "$build/top_direct.v"
sed 's/u_spread_hub3:D/SWAP/g; s/u_tile0:xs_in0/u_spread_hub3:D/g; s/SWAP/u_tile0:xs_in0/g' \
  "$cases/flat/top_good.spef" > "$build/top_direct.spef"
drop_net "$build/top_direct.spef" 'spread_out[3]' > "$build/top_direct_without_net.spef"
cmp -s "$cases/flat/top_good.v" "$build/top_direct.v" && { echo "MISS: the direct net was not made"; failed=$((failed + 1)); }
direct=$build/top_direct.v
top_netlist=$direct top_spef=$build/top_direct.spef expect 0 flat_timing_direct_good flat top_direct flat_timing.tcl
top_netlist=$direct top_spef=$build/top_direct_without_net.spef expect 1 flat_timing_direct_net_missing flat top_direct flat_timing.tcl
top_netlist=$direct top_spef=$build/top_direct.spef expect 0 clock_report_direct_good flat top_direct clock_report.tcl
top_netlist=$direct top_spef=$build/top_direct_without_net.spef expect 1 clock_report_direct_net_missing flat top_direct clock_report.tcl
expect 1 clock_report_missing env FLAT_TOP_NETLIST="$cases/flat/absent.v" "$sta" -no_init -exit scripts/clock_report.tcl

# the block's timing views against flat timing
expect 0 views_table_good python3 scripts/views_table.py --tolerance 0.020 "$cases/views/good.csv"
expect 1 views_table_over python3 scripts/views_table.py --tolerance 0.020 "$cases/views/over.csv"
expect 1 views_table_no_fast python3 scripts/views_table.py --tolerance 0.020 "$cases/views/no_fast.csv"
expect 1 views_table_unparsed python3 scripts/views_table.py --tolerance 0.020 "$cases/views/unparsed.csv"
expect 1 views_table_missing python3 scripts/views_table.py --tolerance 0.020 "$cases/views/absent.csv"

# four-state control outputs after reset
expect 0 xprop_good scripts/xprop_check.sh --out "$build/xprop_good" "$cases/xprop/good.v"
expect 1 xprop_unreset scripts/xprop_check.sh --out "$build/xprop_unreset" "$cases/xprop/unreset.v"
expect 1 xprop_missing scripts/xprop_check.sh --out "$build/xprop_missing" "$cases/xprop/absent.v"

# scan shift
for name in good broken memory_on scan_enable_off; do
  status=1
  [ "$name" = good ] && status=0
  expect $status scan_$name env SCAN_BUILD="$build/scan_$name" scripts/scan_shift.sh -t scan_block "$cases/scan/$name.v"
done
expect 1 scan_missing env SCAN_BUILD="$build/scan_missing" scripts/scan_shift.sh -t scan_block "$cases/scan/absent.v"

# spare cells
expect 0 spares_good python3 scripts/spares.py --def "$cases/spares/good.def" --level tile --list "$build/spares_good.csv"
expect 1 spares_removed python3 scripts/spares.py --def "$cases/spares/removed.def"
expect 1 spares_untied python3 scripts/spares.py --def "$cases/spares/untied.def"
expect 1 spares_used_unlisted python3 scripts/spares.py --def "$cases/spares/used.def"
expect 0 spares_used python3 scripts/spares.py --def "$cases/spares/used.def" --used --list "$build/spares_used.csv"
expect 0 spares_revision_good python3 scripts/spares.py --def "$cases/spares/revision_good.def" --revision
expect 1 spares_revision_far python3 scripts/spares.py --def "$cases/spares/revision_far.def" --revision
expect 1 spares_missing python3 scripts/spares.py --def "$cases/spares/absent.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
