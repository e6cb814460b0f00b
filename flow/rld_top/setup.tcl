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

# the spine's rows hold the top's cells at 0.60; at 0.55 about 400 um2 stood in the strips and the FIFOs of the
# south pair's egress moved south from their packers (global-route trials of the spine's density)
set place_density 0.60
if {[info exists ::env(PLACE_DENSITY)]} {
  set place_density $::env(PLACE_DENSITY)
}

# margins of the repair on routed wires: in 1.1 the top's final FF hold in this flow (4.9 ps) equalled flat
# timing's and detailed routing took up to 5 ps from the earlier repairs, so 14 ps here is to keep 10 ps flat. Without
# a setup margin the repair spent 55 ps of setup on hold and on the edges of nets into the partitions. With 20 ps
# it undoes a round that costs more, and the ECO stage then mends hold to its own aim.
set route_setup_margin 20
set route_hold_margin 14
# the top's cells stand in the spine and, where it is full, in the strips up to strip_reach um beside it
set strip_reach 24.0
set scan_edge south
set scan_chains 4

# spare groups along the spine at most spare_pitch um apart, and four beside its ends in the strips, every register
# within spare_reach um of one; the mix is the partition's, which is also what this netlist uses most
set spare_groups 28
set spare_pitch 16.0
set spare_end_offset 10.0
set spare_reach 20.0
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  buf0 BUFx2_ASAP7_75t_R
  buf1 BUFx4_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  tie_low TIELOx1_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_R
}

# the partition's abstract and its timing view at this session's corner
set partition_views build/flow/rld_part/abstract
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set block_lefs [list $partition_views/rld_part.lef]
foreach view_corner {SS FF TT} {
  set block_libs($view_corner) [list $partition_views/rld_part_$view_corner.lib]
}
