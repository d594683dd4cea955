# Scan flops of mci_top

# Swap the flops before the power grid is built
# scan_replace crashes on this kit once the grid exists.
scan_replace
