source flow/setup.tcl
source flow/lib.tcl

estimate_parasitics -placement
set report $::env(REPORT_FILE)

# area and utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set counts {L 0 R 0 SL 0 scan_flops 0 clock_gates 0 taps 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
    dict incr counts $flavor
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan_flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

set out [open $report w]
puts $out "block $design"
puts $out [format "cells %d (scan flops %d, clock gates %d), taps %d" $logic \
  [dict get $counts scan_flops] [dict get $counts clock_gates] [dict get $counts taps]]
puts $out [format "threshold mix LVT %d RVT %d SLVT %d (SLVT %.1f%%)" [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $logic}]]
puts $out [format "area: cells and taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "setup at %s: wns %.1f ps, tns %.1f ps" $corner [worst_slack -max] [total_negative_slack -max]]
close $out

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
