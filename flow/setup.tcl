source flow/kit.tcl
source flow/lib.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}

set design $::env(BLOCK)
source flow/$design/setup.tcl

# views: a layout read from a database brings its own LEF
set input $::env(STAGE_INPUT)
if {[file extension $input] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
}
foreach lib [concat [corner_libs $corner] $macro_libs $block_libs($corner)] {
  read_liberty $lib
}
if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design $design
} else {
  read_db $input
}

set_dont_use $dont_use
source $platform/setRC.tcl
read_constraints constraints/$design.sdc

# routing layers need the tracks, which the floorplan makes
proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_layers
}
