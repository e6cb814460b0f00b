source flow/corners.tcl
set ::clock_tree_built 1
read_constraints constraints/$design.sdc

# a route that overflows stops the stage here, ahead of detailed routing
global_route -congestion_report_file $output.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# repair on the routes' parasitics, then route the moved cells again
with_memory_hold_margin {
  repair_design
  repair_timing -hold_margin 5
}
detailed_placement
check_placement -verbose
global_route -congestion_report_file $output.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_repair
