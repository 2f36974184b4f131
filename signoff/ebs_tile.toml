include = "signoff/ebs_tile.limits.toml"
design = "designs/ebs_tile.json"

[files]
synth = "build/ebs_tile/synth/ebs_tile.v"
def = "build/ebs_tile/results/ihp-sg13g2/ebs_tile/base/6_final.def"
gds = "build/ebs_tile/results/ihp-sg13g2/ebs_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebs_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebs_tile.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# tile budget, per tile port, against the mean clock arrival at its port registers
# chip side: the block's budgets plus the 0.12 ns leg through the port band
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 5.22]
output_ns = [0.0, 5.22]
against = "mean"

[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 4.02]
output_ns = [0.0, 3.62]
against = "mean"

# spine side: the spine takes 5.58 ns of each cycle, the tile keeps 2.0 ns
[[timing.port]]
name = "xs_*"
modes = ["func"]
input_ns = [0.3, 5.58]
output_ns = [0.3, 5.58]
against = "mean"

[[timing.port]]
name = "xd_*"
modes = ["func"]
input_ns = [0.3, 5.58]
output_ns = [0.3, 5.58]
against = "mean"

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.3, 5.58]
output_ns = [0.3, 5.58]
against = "mean"

[[timing.port]]
name = "vq_*"
modes = ["func"]
input_ns = [0.3, 5.58]
output_ns = [0.3, 5.58]
against = "mean"

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.3, 5.58]
against = "mean"

[[timing.port]]
name = "asg_*"
modes = ["func"]
input_ns = [0.3, 5.58]
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.3, 5.58]
against = "mean"

[[timing.port]]
name = "port_id*"
modes = ["func"]
input_ns = [0.3, 5.58]
against = "mean"

[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.3, 5.58]
against = "mean"

# the spine's reset synchronizer in the west arm takes 3.0 ns
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.3, 3.0]
against = "mean"

# static in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.3, 2.0]
output_ns = [0.3, 2.0]
against = "mean"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.3, 2.0]
against = "mean"

# shift at 40 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 10.0]
output_ns = [0.3, 10.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level has the same test ports. The tile has no synchronizer or reset bypass for test_mode to hold, because its reset comes synchronized from the spine"

[[allow]]
what = "unread_input"
names = ["xs_in0[44]", "xs_in0[43]", "xs_in1[44]", "xs_in1[43]", "xd_in0[44]", "xd_in0[43]", "xd_in1[44]", "xd_in1[43]", "xd_in0[7]", "xd_in1[7]"]
reason = "a crossbar path word carries its sof and eof flags beside the cell tag, whose first and last bits the middle stage and the egress read instead. Tag bit 7 holds the destination's low bit in the first word and 0 in the third. The egress, which the slot already selects, reads tag bits 9 and 8 only in the third word"

# a directed bench of the tile alone: the egress window releases a fragment
# only once it is complete, or once the window is full of in-order cells
[[extra_bench]]
top = "ebs_tile_release_tb"
files = ["tests/benches/ebs_tile_release_tb.sv"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=release"]

# the top's directed bench of a fragment that misses the assignment table, run
# with the tiles inside the top: the tile's ingress ends such a fragment
[[extra_bench]]
top = "ebs_top_missed_tb"
files = ["rtl/ebs_sync.sv", "rtl/ebs_xbar.sv", "rtl/ebs_return.sv", "rtl/ebs_slot.sv", "rtl/ebs_assign.sv",
         "rtl/ebs_counters.sv", "rtl/ebs_apb_regs.sv", "rtl/ebs_reset.sv", "rtl/ebs_top.sv",
         "tests/benches/ebs_top_missed_tb.sv"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=missed"]

# release 1.5's own goal, not a limit of the specification: at most 90% of
# release 1.4's power on the same workload (54.1 mW, run release-1.4)
[[goal]]
figure = "power_mw"
max = 48.7
