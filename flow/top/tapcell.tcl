# Rows of mci_top

# Cut the rows around the lanes and SRAMs
# The kit has no tap or end cap cells.
cut_rows -halo_width_x $::env(TOP_MACRO_HALO) -halo_width_y $::env(TOP_MACRO_HALO)
