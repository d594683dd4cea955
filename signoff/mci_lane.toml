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

# The top's vector rows, which the bench instantiates around the lane
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[allow]]
what = "unread_input"
names = [
  "ret_in[60]", "ret_in[61]", "ret_in[62]", "ret_in[63]", "ret_in[64]", "ret_in[65]", "ret_in[66]",
  "ret_in[67]", "ret_in[68]", "ret_in[69]", "ret_in[70]", "ret_in[71]", "ret_in[72]", "ret_in[73]",
  "ret_in[74]", "ret_in[75]", "ret_in[76]", "ret_in[77]", "ret_in[78]", "ret_in[79]", "test_mode",
]
reason = "ret_out registers ret_in[59:0] above the lane's own 20-bit status (mci_lane_link), so ret_in[79:60] are dropped at every lane; test_mode drives nothing in the lane, which has no clock gate and takes the reset that the top has already synchronized, with the test_mode bypass in the top; the top still connects its test_mode to the port of all four lanes"

[[timing.macro_pin]]
name = ["u_bank_*.g_size.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty that the flow and sign-off take, the flow platform's copy in $FLOW_HOME/platforms/ihp-sg13g2/lib, states max_capacitance 6.4e-14 on A_DOUT in a picofarad library, a unit slip for the 0.064 of the PDK's own copy in libs.ref/sg13g2_sram/lib; the flow repairs against its converted views (flow/common/sram_views.py) and sign-off times a mended copy of its own, both at 0.064, and the SDC holds these pins to the same 0.064 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the lane's four chains are stitched by flow/common/scan_stitch.tcl after global placement (POST_GLOBAL_PLACE_TCL); the RTL ties scan_out to 0 and leaves scan_in unread"

# Lane port budgets, derived from the top floorplan in constraints/mci_lane_ports.sdc
[[timing.port]]
name = "fwd_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ret_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 5.0]
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "lane_id*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist", "shift"]
input_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist", "shift"]
output_pct = [0.0, 25.0]
load_ff = 20

[[timing.port]]
name = "clk"
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.969]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.969]
driver = "sg13g2_buf_4"
