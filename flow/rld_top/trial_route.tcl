source flow/corners.tcl
set ::clock_tree_built 1
read_constraints constraints/$design.sdc

# a trial keeps a route that overflows, so that its overflow can be found by layer and region; the guides give each
# net's gcells, the report the overflowing ones
global_route -allow_congestion -congestion_report_file $output.congestion.rpt -guide_file $output.guide -verbose
estimate_parasitics -global_routing
report_corners trial_route

# where a first detailed routing would leave violations, on a copy of the route
source tools/route_forecast.tcl
routing_forecast $output.crowded.csv
