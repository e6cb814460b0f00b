# groups along the middle of the spine at an even pitch, and two more at each end in the strips beside the spine:
# at the north end for the egress merge, status and irq, at the south end for the ingress steering and configuration
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
set spine_west [microns [$die xMin]]
set spine_east [microns [$die xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box xMax]] <= $middle_x} {
    set spine_west [expr {max($spine_west, [microns [$box xMax]])}]
  } else {
    set spine_east [expr {min($spine_east, [microns [$box xMin]])}]
  }
}
set south [microns [$die yMin]]
set north [microns [$die yMax]]
set spine_x [expr {($spine_west + $spine_east) / 2.0}]
set along [expr {$spare_groups - 4}]
set pitch [expr {($north - $south) / $along}]
if {$pitch > $spare_pitch} {
  error "$along groups along the spine stand [format %.2f $pitch] um apart, over $spare_pitch um"
}
set spare_places {}
for {set index 0} {$index < $along} {incr index} {
  lappend spare_places [list $spine_x [expr {$south + ($index + 0.5) * $pitch}]]
}
foreach y [list [expr {$south + $edge_strip / 2.0}] [expr {$north - $edge_strip / 2.0}]] {
  lappend spare_places [list [expr {$spine_west - $spare_end_offset}] $y] [list [expr {$spine_east + $spare_end_offset}] $y]
}
puts "spare groups: $along along the spine at [format %.2f $pitch] um, 4 at its ends"
