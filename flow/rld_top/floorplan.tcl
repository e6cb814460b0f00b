source flow/lib.tcl

# partitions go on the grid of both pin layers of their spine edge (0.192 um), so that their pins stay on tracks
set grid 0.192
set site_width 0.054
set row_height 0.27
lassign [master_size rld_part] part_width part_height
set east_x [snap [expr {$part_width + $spine_width}] $grid]
if {abs($east_x - $part_width - $spine_width) > 0.0005} {
  error "a spine of $spine_width um puts the east column off the partitions' grid of $grid um"
}
set south_y [snap $edge_strip $grid]
set north_y [snap [expr {$south_y + $part_height + $pair_gap}] $grid]
set die_width [snap [expr {$east_x + $part_width}] $site_width]
set die_height [snap [expr {$north_y + $part_height + $edge_strip}] $row_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_layers

# partition p decodes stream p: 0 south-west, 1 north-west, 2 south-east, 3 north-east; the east pair is mirrored
# so that every spine edge faces the spine
set places [list [list 0 $south_y R0] [list 0 $north_y R0] [list $east_x $south_y MY] [list $east_x $north_y MY]]
set partitions [instances_of rld_part]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
foreach partition $partitions place $places {
  lassign $place x y orientation
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation -exact
}

# rows stop a halo short of the partitions; taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
