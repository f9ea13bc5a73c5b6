# scan flops
# Every flop becomes its scan twin here, ahead of the power grid, because scan_replace fails on IHP once the
# grid is built. The chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# scan_replace builds new instances, which leaves the exceptions that named the old ones empty, so the
# constraints are cleared and the mode SDC is read again.
sta::clear_sta
read_sdc $::env(MODE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
