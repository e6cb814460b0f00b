# The partition's port budgets are a contract that its timing views do not carry: a view asks at in_data only the
# setup of the register behind it, where the budget gives the outside 550 ps. The top's layout stages therefore bound
# every path between a top register and a partition pin to the pin's budget, less 40 ps for the spread of the
# registers' clocks about the mean, so that placement and repair keep those paths short; sign-off's constraints stay
# as they are, and flat timing judges the budgets themselves. The budgets are read from the partition's own
# constraints in functional mode.
set budget_margin 40
set reader [interp create]
set saved_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set ::env(SIGNOFF_MODE) func
interp eval $reader {
  set budgets {}
  proc unknown {args} {}
  rename source {}
  proc get_ports {patterns} {
    return $patterns
  }
  proc record {direction args} {
    global budgets
    set index [lsearch -exact $args -max]
    if {$index >= 0} {
      foreach pattern [lindex $args end] {
        lappend budgets $direction $pattern [lindex $args [expr {$index + 1}]]
      }
    }
  }
  proc set_input_delay {args} {
    record input {*}$args
  }
  proc set_output_delay {args} {
    record output {*}$args
  }
}
set file [open constraints/rld_part.sdc]
interp eval $reader [read $file]
close $file
set budgets [interp eval $reader {set budgets}]
interp delete $reader
if {$saved_mode eq ""} {
  unset ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $saved_mode
}

set bounded 0
foreach partition [get_cells -filter "ref_name == rld_part" *] {
  set clock_latency [get_property [get_pins [get_full_name $partition]/clk] arrival_max_rise]
  foreach {direction pattern budget} $budgets {
    if {[string match scan_* $pattern]} continue
    foreach pin [get_pins -quiet [get_full_name $partition]/$pattern] {
      if {$direction eq "input"} {
        set_max_delay -ignore_clock_latency -to $pin [expr {$budget - $budget_margin}]
      } else {
        # the partition's own share, from its clock pin to this pin, comes first on the path
        set inside [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) -
          $clock_latency}]
        set_max_delay -ignore_clock_latency -through $pin [expr {$inside + $budget - $budget_margin}]
      }
      incr bounded
    }
  }
}
puts "stage bounds: $bounded partition pins held to their budgets"

# The partitions' scan outputs run straight to the south edge, and the partition's shift budget of 2.5 ns leaves
# the top's wire about 500 ps beside the 2 ns outside the block. The constraints time these paths in shift mode
# alone, whose 10 ns period left them 7 ns of slack and the north pair's wires nine small buffers (560 ps). Here
# the path from the partition's clock pin through its scan output to the port is bounded to 560 ps, of which the
# partition's clock-to-output takes about 270 ps at SS, with the output delay that the constraints give the port
# on top. The constraints' functional false path to the scan outputs is taken back for this and kept for the
# top's own chains.
set partition_ports {}
set own_ports {}
foreach port [get_ports {scan_out[*]}] {
  set from_partition 0
  foreach start [get_fanin -to $port -startpoints_only] {
    if {[get_property [get_cells -of_objects $start] ref_name] eq "rld_part"} {
      set from_partition 1
    }
  }
  if {$from_partition} {
    lappend partition_ports $port
  } else {
    lappend own_ports $port
  }
}
unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
set_false_path -setup -to $own_ports
set_max_delay -ignore_clock_latency -to $partition_ports [expr {560 + $::scan_out_budget}]

# The top's own output budgets count from the mean clock arrival, which the constraints take at the one register
# nearest it, and a session that picks another one reads the port paths differently: in run 39 this flow read
# m_axis_tdata[392] at +2.6 ps and flat timing, through the delivered constraints, at -8.2 ps. The layout stages
# therefore ask 20 ps more of every functional output, so that placement keeps the port registers near their pins.
set port_margin 20
set_output_delay {*}$::outside -max [expr {470 + $port_margin}] [get_ports s_axis_tready]
set_output_delay {*}$::outside -max [expr {470 + $port_margin}] $::egress
set_output_delay {*}$::outside -max [expr {500 + $port_margin}] $::status
puts "stage bounds: functional outputs held $port_margin ps inside their budgets"
