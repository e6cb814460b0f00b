source flow/corners.tcl
set ::clock_tree_built 1
read_constraints constraints/$design.sdc

# a route that overflows stops the stage here, ahead of detailed routing
global_route -congestion_report_file $output.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# slew, capacitance and fanout are repaired only where a limit is broken: otherwise the repair also buffers some 6,000
# nets into and over the partitions that meet every limit, about 6,600 cells, and hold repair then has more to do
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $violators] ne ""} {
  puts $violators
  repair_design
}

# setup and hold on the routes' parasitics, then route the moved cells again
repair_timing -hold_margin 5
detailed_placement
check_placement -verbose
global_route -congestion_report_file $output.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_repair
