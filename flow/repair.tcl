# a buffer on every port that switches; scan_en's then drives the tree that repair builds
buffer_ports -inputs -outputs

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design
