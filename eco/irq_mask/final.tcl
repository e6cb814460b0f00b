# the spliced layout keeps every cell and filler of the start, so nothing is placed here
check_placement -verbose

detailed_route -check_only -output_drc $output.drc.rpt
puts "routing violations: [detailed_route_num_drvs]"
puts "antenna violations: [check_antennas]"
puts "wiring faults: [wiring_faults]"
