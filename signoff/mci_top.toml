# mci_top sign-off configuration
include = "signoff/mci_top.limits.toml"
design = "designs/mci_top.json"
patience = 4

[files]
synth = "build/flow_top/results/ihp-sg13g2/mci_top/base/1_2_yosys.v"
odb = "build/flow_top/results/ihp-sg13g2/mci_top/base/6_final.odb"
gds = "build/flow_top/results/ihp-sg13g2/mci_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mci_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mci_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mci_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "mci_lane"
lef = "build/views/mci_lane.lef"
gds = "build/views/mci_lane.gds"
lib = { slow = "build/views/mci_lane_slow.lib", typical = "build/views/mci_lane_typ.lib", fast = "build/views/mci_lane_fast.lib" }

# Clock and reset pins, from the chip's clock and reset pads
[[timing.port]]
name = "clk"
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func", "bist", "shift"]
input_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched after global placement"
