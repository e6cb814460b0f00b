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
