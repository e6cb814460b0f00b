# partitions at the four corners, with a spine between the columns, strips along the south and north edges and a
# gap between the north and south pairs. The spine width is the distance between the columns; it must put the east
# column on the partitions' grid (0.192 um), and a trial of the flow may set it (SPINE_WIDTH).
set spine_width 40.164
if {[info exists ::env(SPINE_WIDTH)]} {
  set spine_width $::env(SPINE_WIDTH)
}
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
