# ============================================================================
# scan_replace.tcl    Scan flop replacement ahead of the grid
# ============================================================================

# scan_replace crashes on IHP once the power grid is built, so the flops
# are swapped here. The chains are stitched after global placement.
set_dft_config -clock_mixing no_mix
scan_replace
