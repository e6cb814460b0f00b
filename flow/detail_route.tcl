source flow/corners.tcl
set ::clock_tree_built 1
read_constraints constraints/$design.sdc

# a route that has not closed in 40 minutes stops with its markers left, for the log and the report to show
detailed_route -output_drc $output.drc.rpt -droute_time_limit 2400

# repair on extracted wires, which read hold at the ports' registers up to 5 ps worse than the global routes did,
# with the level's own margins (route_setup_margin, route_hold_margin)
with_memory_hold_margin {
  repair_on_routes $route_setup_margin $route_hold_margin [list -ext_model_file $platform/rcx_patterns.rules]
}

# the router cures antennas itself; the kit's technology LEF states no antenna rules, so this count stays at zero
# until it does
puts "antenna violations: [check_antennas -report_file $output.antenna.rpt]"
puts "wiring faults: [wiring_faults]"
