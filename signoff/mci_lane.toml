# mci_lane sign-off configuration
include = "signoff/mci_lane.limits.toml"
design = "designs/mci_lane.json"
patience = 2

[files]
synth = "build/flow_lane/results/ihp-sg13g2/mci_lane/base/1_2_yosys.v"
odb = "build/flow_lane/results/ihp-sg13g2/mci_lane/base/6_final.odb"
gds = "build/flow_lane/results/ihp-sg13g2/mci_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mci_lane_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mci_lane_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mci_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the lane's four chains are stitched after global placement"
