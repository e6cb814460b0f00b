source flow/corners.tcl
source flow/rld_top/port_clock.tcl

# the partition's views must come from its built tree: a view of the placed partition has no clock latency and loads
# the clock pin with every register, and a tree balanced to it misses setup by over a nanosecond
foreach view [concat $block_libs(SS) $block_libs(FF)] {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)} $text -> latencies] ||
      [tcl::mathfunc::max {*}[split $latencies ,]] <= 0} {
    error "$view gives the partition no clock latency; write the views from the partition's built tree"
  }
}

# clock wires are estimated on M5 and not at the platform's far higher clock resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# one tree from clk at the south edge; the partitions' clock pins are sinks whose own latency, from their timing views,
# the tree allows for
clock_tree_synthesis -max_skew 30
report_clock_skew
report_port_clock clock_tree

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints constraints/$design.sdc
estimate_parasitics -placement
report_corners clock_tree

# the chains ordered again by the tree's arrivals, ahead of hold repair
source flow/scan_restitch.tcl
estimate_parasitics -placement

# setup and hold at both corners
repair_design
repair_timing -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners repair
check_port_skew [report_port_clock repair]
