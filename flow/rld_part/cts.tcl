source flow/corners.tcl

# clock wires are estimated on M5, where the trunks run, and not at the platform's far higher clock resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# one tree from clk on the spine edge; the memories' clock gates are sinks of it like any register, so the memory
# clocks are balanced with the flops and not on a tree of their own
clock_tree_synthesis -max_skew 30
report_clock_skew
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"] {
  report_arrival -scene SS $pin
}

# port budgets follow the tree: the constraints are read again, now against the registers' mean arrival
set ::clock_tree_built 1
read_constraints constraints/$design.sdc
estimate_parasitics -placement
report_corners clock_tree

# the chains ordered again by the tree's arrivals, ahead of hold repair
source flow/scan_restitch.tcl
estimate_parasitics -placement

# setup and hold at both corners
with_memory_hold_margin {
  repair_design
  repair_timing -hold_margin 5
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners repair
