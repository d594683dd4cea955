# mci_top ECO 1 sign-off configuration
#
# The patched sources are a copy that make eco1-src writes to build/eco1/src.
include = "signoff/mci_top.limits.toml"
design = "build/eco1/mci_top.json"
patience = 4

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
reason = "the top's sixteen scan segments are stitched by flow/top/scan_stitch.tcl after the first global placement, which ignores the pins and comes before pin placement (POST_GLOBAL_PLACE_SKIP_IO_TCL), and each ends in its tail flop ahead of the lockup latch"

[[allow]]
what = "latch"
names = ["u_lockup0", "u_lockup1", "u_lockup2", "u_lockup3", "u_lockup4", "u_lockup5", "u_lockup6", "u_lockup7", "u_lockup8", "u_lockup9", "u_lockup10", "u_lockup11", "u_lockup12", "u_lockup13", "u_lockup14", "u_lockup15"]
reason = "scan lockup latches (sg13g2_dllrq_1 with GATE_N on clk), one in each of the 16 chains between the top segment's tail flop and the lane's chain; open while the clock is low, they hold the tail's bit through the high phase, so the lane's first flop takes at the next rising edge the bit that the tail flop held"

[[allow]]
what = "constant_output"
names = ["reg_rdata[25]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "above bit 23 only the ID register drives read data, and its value 0x4D434901 has 0 in these bits"

[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is 11 bits (ACTIVE_LINES and FRAME_LINES), and mci_regs registers only reg_wdata[10:0], so writes ignore bits 31 to 11; the register map of the interface description states that bits outside the listed fields are ignored on writes"

