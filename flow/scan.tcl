# scan flops go in before the grid is built, because scan_replace crashes
# on this kit once the grid exists.
set_dft_config -max_chains 1 -clock_mixing clock_mix
scan_replace
