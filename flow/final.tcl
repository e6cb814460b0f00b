# fillers of every threshold close every row, each gap with its neighbours' implant; decaps are left out, since
# their metal can break spacing to wires that are already routed
filler_placement [concat [lmap flavor $flavors { string cat FILLER_ASAP7_75t_ $flavor }] \
  [lmap flavor $flavors { string cat FILLERxp5_ASAP7_75t_ $flavor }]]
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $output.drc.rpt
puts "routing violations: [detailed_route_num_drvs]"
puts "antenna violations: [check_antennas]"
puts "wiring faults: [wiring_faults]"
