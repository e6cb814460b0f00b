source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints constraints/$design.sdc

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $::env(REPORT_FILE)
tee -file $report {report_corners final}
report_clock_skew >> $report
report_clock_skew -hold >> $report
foreach scene {SS FF} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 10 >> $report
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 >> $report
}
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# sign-off holds scan_en by case analysis in both modes, so its paths are judged here, in the flow's own mode with
# its multicycle of ten periods
foreach {side check scene} {max setup SS min hold FF} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side -scenes $scene] 0]
  set line [format "scan_en %s slack at %s: %.1f ps to %s" $check $scene [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path pin]]]
  puts $line
  set out [open $report a]
  puts $out $line
  close $out
}

# a scan path can join distant branches of the clock tree and keep little hold at FF: the worst path into the scan
# inputs with the clock arrival at each of its ends, and how many of the inputs keep less than 10 and 15 ps
proc report_scan_hold {label pins} {
  global report
  set worst [lindex [find_timing_paths -to $pins -path_delay min -scenes FF -sort_by_slack] 0]
  if {$worst eq ""} {
    error "no hold path at FF ends at the $label"
  }
  with_output_to_variable path_text {report_checks -path_delay min -scenes FF -to [$worst pin] -digits 1}
  set clocks [regexp -all -line -inline {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $path_text]
  if {[llength $clocks] != 4} {
    error "no launch and capture clock in the hold path to [get_full_name [$worst pin]]"
  }
  set launch [lindex $clocks 1]
  set capture [lindex $clocks 3]
  set under_10 0
  set under_15 0
  foreach path [find_timing_paths -to $pins -path_delay min -scenes FF -slack_max 15 -group_path_count 100000 \
      -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    incr under_10 [expr {$slack < 10.0}]
    incr under_15 [expr {$slack < 15.0}]
  }
  set lines [list \
    [format "scan hold at FF, %s: worst %.1f ps from %s to %s" $label [sta::time_sta_ui [$worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]] \
    [format "scan hold at FF, %s: launch clock at %.1f ps, capture clock at %.1f ps, difference %+.1f ps" $label \
      $launch $capture [expr {$capture - $launch}]] \
    [format "scan hold at FF, %s: %d of %d under 10 ps, %d under 15 ps" $label $under_10 [llength $pins] $under_15]]
  puts [join $lines \n]
  set out [open $report a]
  puts $out [join $lines \n]
  puts $out $path_text
  close $out
}

set scan_inputs [get_pins -quiet */SI]
if {![llength $scan_inputs]} {
  error "no scan inputs (SI) found"
}
report_scan_hold "scan inputs" $scan_inputs
