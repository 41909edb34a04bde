# SCAN FLOPS
# Flops are swapped for their scan twins before the power grid exists, because scan_replace crashes on
# this kit once the grid is built. Chains are stitched by location after global placement.
set_dft_config -max_length $::env(RAST_SCAN_MAX_LENGTH) -clock_mixing no_mix
scan_replace
