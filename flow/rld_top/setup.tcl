# partitions at the four corners, with a spine between the columns, strips along the south and north edges and a
# gap between the north and south pairs. The spine width is the distance between the columns; it must put the east
# column on the partitions' grid (0.192 um), and a trial of the flow may set it (SPINE_WIDTH). Global-route trials
# of the flow routed without overflow from 40.164 um down to 24.036 um; with the edge pin rows of 1.0, spread over
# 114 um of the north edge, the router's forecast of detailed routing found the north strip crowded at 28.068 um
# by the pins' escapes over the north partitions, and at 20.004 um the strips overflowed. With the rows kept
# within the spine the forecast is clean at 28.068 um, which gives the 1.1 die of 212.328 x 383.67 um.
set spine_width 28.068
if {[info exists ::env(SPINE_WIDTH)]} {
  set spine_width $::env(SPINE_WIDTH)
}
set edge_strip 8.64
set pair_gap 9.6
set macro_halo 2.0

set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M5 M7}
# the south and north pin rows take every second free track of both layers, so that they stand within the spine
# (a trial may set the stride, EDGE_PIN_STRIDE)
set edge_pin_stride 2
if {[info exists ::env(EDGE_PIN_STRIDE)]} {
  set edge_pin_stride $::env(EDGE_PIN_STRIDE)
}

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
