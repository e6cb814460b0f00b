# core from the routed partition: 5,003 um2 of cells and taps and 4,167 um2 of memories make 56% of 16,400 um2,
# about 2:1; height on the row grid (0.27 um), width on the site grid (0.054 um)
set core_width 92.124
set core_height 178.2

# memory columns on the outer edge, pins toward the spine
set column_gap 4.32
set macro_halo 2.0

set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M6}
set pin_margin 2.0

set place_density 0.60
set scan_edge east
set scan_chains 8

set block_lefs {}
array set block_libs {SS {} FF {} TT {}}
