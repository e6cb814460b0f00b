source flow/setup.tcl

# the routed layout as delivered: clock propagated through its tree, constraints of the mode named in SIGNOFF_MODE
set ::clock_tree_built 1
read_constraints constraints/$design.sdc

if {[info exists ::env(HANDOFF_SDC)]} {
  write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
}

if {[info exists ::env(HANDOFF_SPEF)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(HANDOFF_SPEF)
}

# pin order along the block's edges: name, direction, layer, edge and position in um, south to north
if {[info exists ::env(HANDOFF_PINS)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set edges [list \
          west [expr {$x - [microns [$die xMin]]}] east [expr {[microns [$die xMax]] - $x}] \
          south [expr {$y - [microns [$die yMin]]}] north [expr {[microns [$die yMax]] - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
        lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $edge \
          [format %.3f $x] [format %.3f $y]]
      }
    }
  }
  set out [open $::env(HANDOFF_PINS) w]
  puts $out "pin,direction,layer,edge,x_um,y_um"
  foreach row [lsort -real -index 5 [lsort -real -index 4 $rows]] {
    puts $out [join $row ,]
  }
  close $out
}
