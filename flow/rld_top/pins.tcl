source flow/lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ingress enters the south edge west of the clock, reset, ready and scan east of it; egress, status and the
# interrupt leave the north edge
set ingress {}
set scan_inputs {}
set scan_outputs {}
set egress {}
set status {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    clk - rst_n - scan_en - s_axis_tready {}
    s_axis_* { lappend ingress $name }
    scan_in* { lappend scan_inputs $name }
    scan_out* { lappend scan_outputs $name }
    m_axis_* { lappend egress $name }
    stat_* - irq { lappend status $name }
    default { error "port $name belongs to no interface of the pin order" }
  }
}
set ingress [lsort -dictionary $ingress]
set south_east [concat rst_n s_axis_tready scan_en [lsort -dictionary $scan_inputs] [lsort -dictionary $scan_outputs]]
set north [concat [lsort -dictionary $egress] [lsort -dictionary $status]]

# the places a pin may take: every edge_pin_stride-th free track of each pin layer (two pitches clear of the
# straps), in database units along the edge, both layers merged in order
set slots {}
foreach layer $pin_layers {
  set index 0
  foreach track [free_tracks $layer] {
    if {$index % $edge_pin_stride == 0} {
      lappend slots [list $track $layer]
    }
    incr index
  }
}
set slots [lsort -integer -index 0 $slots]

proc place_on_slot {name slot edge} {
  global block dbu
  lassign $slot track layer
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  place_pin -pin_name $name -layer $layer -location [list [expr {double($track) / $dbu}] [expr {double($y) / $dbu}]] \
    -force_to_die_boundary
}

# index of the first slot at or past a position in microns
proc first_slot_from {position} {
  global slots dbu
  set index 0
  while {$index < [llength $slots] && [lindex $slots $index 0] < round($position * $dbu)} {
    incr index
  }
  return $index
}

# all of it centred on the spine, the clock at its middle: the ingress ends half a micron west of the clock, the
# rest of the south edge starts half a micron east of it, and the north row is centred on it
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set gap 0.5
set clock_slot [first_slot_from $centre]
place_on_slot clk [lindex $slots $clock_slot] south
set west_end [expr {[first_slot_from [expr {$centre - $gap}]] - 1}]
set first [expr {$west_end - [llength $ingress] + 1}]
if {$first < 0} {
  error "the south edge has no room for [llength $ingress] ingress pins west of the clock"
}
foreach name $ingress slot [lrange $slots $first $west_end] {
  place_on_slot $name $slot south
}
set first [first_slot_from [expr {$centre + $gap}]]
if {$first + [llength $south_east] > [llength $slots]} {
  error "the south edge has no room for [llength $south_east] pins east of the clock"
}
foreach name $south_east slot [lrange $slots $first end] {
  if {$name eq ""} break
  place_on_slot $name $slot south
}
set first [expr {$clock_slot - [llength $north] / 2}]
if {$first < 0 || $first + [llength $north] > [llength $slots]} {
  error "the north edge has no room for [llength $north] pins"
}
foreach name $north slot [lrange $slots $first end] {
  if {$name eq ""} break
  place_on_slot $name $slot north
}

# the span of each row, for the log
foreach {row names} [list ingress $ingress south_east $south_east north $north] {
  set xs [lmap name $names {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    expr {[[$pin getBBox] xMin] / double($dbu)}
  }]
  puts [format "PINS %s: %d pins from %.3f to %.3f um" $row [llength $names] [tcl::mathfunc::min {*}$xs] \
    [tcl::mathfunc::max {*}$xs]]
}
