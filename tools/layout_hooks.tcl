# commands of the layout tool's own that the flow reaches under its own names

# repair of setup, hold and limits on extracted wires, with the router and extraction after each round
proc repair_on_routes {setup_margin hold_margin extract_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args
}

# opens, dead ends and loops in the routed wiring, by metal alone
proc wiring_faults {} {
  check_wiring
}
