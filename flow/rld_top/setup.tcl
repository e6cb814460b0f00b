# partitions at the four corners, with a spine between the columns, strips along the south and north edges and a
# gap between the north and south pairs. The top's cells (5,500 um2 placed) would fit a spine of 26 um, but the
# ingress and the four returns run north along it: global routing of the first placement overflowed by 40,800
# tracks at 26 um and by 4,700 at 32 um, and converged at 40 um.
set spine_width 40.0
set edge_strip 8.64
set pair_gap 9.6
set macro_halo 2.0

set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M5 M7}
set pin_pitch 0.192

set place_density 0.55
set scan_edge south
set scan_chains 4

# the partition's abstract and its timing view at this session's corner
set partition_views build/flow/rld_part/abstract
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set block_lefs [list $partition_views/rld_part.lef]
foreach view_corner {SS FF TT} {
  set block_libs($view_corner) [list $partition_views/rld_part_$view_corner.lib]
}
