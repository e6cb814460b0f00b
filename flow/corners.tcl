# the fast libraries join the slow ones, so that repairs see setup and hold at both corners together
foreach lib [concat [corner_libs FF] $block_libs(FF)] {
  read_liberty $lib
}
set mode [get_name [lindex [get_modes] 0]]
define_scene SS -mode $mode -liberty [concat [corner_libs SS] $macro_libs $block_libs(SS)]
define_scene FF -mode $mode -liberty [concat [corner_libs FF] $macro_libs $block_libs(FF)]

# slack at each corner, cell count and utilization, for the stage's log
proc report_corners {stage} {
  set figures {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {side check} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $name -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      lappend figures "$name $check wns $slack tns $tns"
    }
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]
        && ![string match DECAP* [$master getName]]} {
      incr cells
    }
  }
  puts "STAGE $stage: [join $figures {, }]"
  puts "STAGE $stage: cells $cells"
  report_design_area
}

# the memories take their 50 ps of hold from a typical view alone, so their clock pins get 15 ps more hold uncertainty
# while a repair runs
proc with_memory_hold_margin {body} {
  global memory_masters
  set memory_clocks {}
  foreach master $memory_masters {
    set memories [get_cells -quiet -filter "ref_name == $master" *]
    lappend memory_clocks {*}[get_pins -quiet -of_objects $memories -filter "name =~ *clk"]
  }
  set_clock_uncertainty -hold 23 $memory_clocks
  uplevel 1 $body
  unset_clock_uncertainty -hold $memory_clocks
}
