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
