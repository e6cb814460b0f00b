# a grid over the standard-cell area, which lies between the memory columns' halo and the spine edge over the whole
# height, with about as many columns and rows as the area's sides are long
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set logic_west [microns [$core xMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set logic_west [expr {max($logic_west, [microns [[$inst getBBox] xMax]] + $macro_halo)}]
  }
}
set logic_east [microns [$core xMax]]
set logic_south [microns [$core yMin]]
set logic_north [microns [$core yMax]]
set width [expr {$logic_east - $logic_west}]
set height [expr {$logic_north - $logic_south}]
set columns [expr {max(1, round(sqrt($spare_groups * $width / $height)))}]
set rows [expr {int(ceil(double($spare_groups) / $columns))}]
if {$columns * $rows != $spare_groups} {
  error "$spare_groups spare groups do not fill a grid of $columns columns"
}
set spare_places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend spare_places [list [expr {$logic_west + ($column + 0.5) * $width / $columns}] \
      [expr {$logic_south + ($row + 0.5) * $height / $rows}]]
  }
}
puts "spare grid: $columns x $rows over [format %.1f $width] x [format %.1f $height] um from x [format %.2f $logic_west]"
