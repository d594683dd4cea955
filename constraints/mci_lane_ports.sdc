# mci_lane port budgets

# Drive and load at the ports. The timing views for the top are written
# without the drive, because the top times its own drivers into the lane.
if {![info exists ::level_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.020 [all_outputs]

# Clock arrival reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]

# Forward link, flop to flop between neighbouring lanes across the 40 um
# channel. Each side gets 4.9 ns of external delay, so each lane keeps
# 9.876 - 4.9 - 0.3 = 4.68 ns for its own side, and 0.22 ns of the period
# is left for the channel. The hold side assumes that the neighbour's data
# can change at the mean clock arrival, which covers the skew between two
# lane trees.
set_input_delay {*}$outside -max 4.9 [get_ports fwd_in*]
set_input_delay {*}$outside -min 0.0 [get_ports fwd_in*]
set_output_delay {*}$outside -max 4.9 [get_ports fwd_out*]
set_output_delay {*}$outside -min 0.0 [get_ports fwd_out*]

# Return link, flop to flop from east to west, split like the forward link
set_input_delay {*}$outside -max 4.9 [get_ports ret_in*]
set_input_delay {*}$outside -min 0.0 [get_ports ret_in*]
set_output_delay {*}$outside -max 4.9 [get_ports ret_out*]
set_output_delay {*}$outside -min 0.0 [get_ports ret_out*]

# Pixel stream. It leaves at the lower west edge and runs down the channel,
# about 700 um, to the top's south pins, which have 4.0 ns of output delay.
# The channel run with its repeaters and the top's port buffer is allowed
# 1.0 ns.
set_output_delay {*}$outside -max 5.0 [get_ports pix_*]
set_output_delay {*}$outside -min 0.0 [get_ports pix_*]

# Reset from the top. The reset synchronizer sits in the top's west column,
# up to 5 mm from the farthest lane, so the top keeps 5.0 ns.
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Lane index. The top ties it to constants beside the lane, so it never
# switches, and 1.0 ns covers the tie cell and its wire. Its paths into the
# bank addresses are about 25 cells deep and could not take the 5 ns of a
# switching input.
set_input_delay {*}$outside -max 1.0 [get_ports lane_id*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_id*]

# Scan data, a quarter of the period on each side
set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Test controls come straight from the chip's test pins, a quarter of the
# period outside, and cross up to 5 mm of the top (2.5 ns).
set_input_delay {*}$outside -max [expr {0.25 * $period + 2.5}] [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]

# Bank data outputs. The SRAM views give their load limit as 6.4e-14 in a
# library whose unit is the picofarad, a slip for 64 fF. Hold them to the
# 64 fF that is meant, which the flow's converted views also give.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
