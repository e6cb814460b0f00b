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

# margins of the repair on routed wires: sign-off and flat timing read the partition's FF hold within 0.1 ps of
# this flow's final figure in 1.1, so 10 ps here keeps 10 ps there; setup aims at the constraints
set route_setup_margin 0
set route_hold_margin 10
set scan_edge east
set scan_chains 8

# spare groups on a grid over the standard-cell area, every register within spare_reach um of one; the mix is the
# plan's, each cell of the kind and threshold that this netlist uses most
set spare_groups 30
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

set block_lefs {}
array set block_libs {SS {} FF {} TT {}}
