include = "signoff/ebs_top.limits.toml"
design = "designs/ebs_top.json"
patience = 4

[files]
synth = "build/ebs_top/synth/ebs_top.v"
def = "build/ebs_top/results/ihp-sg13g2/ebs_top/base/6_final.def"
gds = "build/ebs_top/results/ihp-sg13g2/ebs_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebs_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "ebs_tile"
lef = "build/ebs_tile/views/ebs_tile.lef"
gds = "build/ebs_tile/results/ihp-sg13g2/ebs_tile/base/6_final.gds"
lib = { slow = "build/ebs_tile/views/ebs_tile_slow.lib", typical = "build/ebs_tile/views/ebs_tile_typ.lib", fast = "build/ebs_tile/views/ebs_tile_fast.lib" }

# scan ports in the functional mode carry static values; shift at 40 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets at the pins, released through two-stage synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# clock crossings of the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.request"]
reason = "four-phase handshake between the APB side and the core, each level through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.q"]
modes = ["func"]
reason = "the APB domain's copy of the core reset is released through a pclk synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.hold_address"]
to = ["u_counters.gen_side*", "u_counters.read_data"]
reason = "the counters' read stages, each side's register and the read register that picks the side by a held address bit, sample the held address every cycle. The constraints bound the held address to both stages by one clk period. The register file takes the read register's value two cycles after the request's first synchronizer stage takes it, at least 25 ns after the address loads, so both stages have loaded the addressed counter by then. The bench checks every counter read"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_write", "u_apb_regs.hold_address", "u_apb_regs.hold_data"]
reason = "held request, used by the core only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_read_data"]
reason = "held read data, taken by the APB side only when the synchronized acknowledge rises"

# a directed bench of the top: a fragment whose event has no table entry is
# ended by the timeout and the 256-word cut as any other, and counts one
# assignment miss alone
[[extra_bench]]
top = "ebs_top_missed_tb"
files = ["tests/benches/ebs_top_missed_tb.sv"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=missed"]

# release 1.5's own goal, not a limit of the specification: at most 90% of
# release 1.4's power on the same workload, the four tiles included (235.2 mW,
# run release-1.4)
[[goal]]
figure = "power_mw"
max = 211.7
