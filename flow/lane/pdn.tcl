# Lane power grid

# Supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps, which are the lane's supply pins.
# The top joins them from TopMetal2. Most of the drop is along the Metal1
# rails, so the straps are at half the platform's pitch (37.8 um): at
# 75.6 um the band dropped 1.40% with default activity, against the
# lane's share of 1.5%.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# Metal5 straps across the banks' Metal4 supply pins. VDD! covers only the
# 38.8 um next to the pin edge, so a pitch of 30 um puts a VDD strap over
# it in either orientation. The band keeps its Metal5 for signals.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
