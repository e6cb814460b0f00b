# registers on the paths of the data ports, scan chains included; scan_en reaches every register and is left out, as
# are the partitions
proc port_registers {} {
  set inputs [get_ports -quiet [lmap port [all_inputs] {
    if {[get_name $port] in {clk scan_en}} continue
    get_name $port
  }]]
  set registers [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set found {}
  foreach cell $registers {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $found $name]} continue
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] && ![string match ICG* [get_property $cell ref_name]]} {
      dict set found $name $clock_pin
    }
  }
  dict values $found
}

# clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# spread of the port registers about their mean at each corner, the mean at each edge, and the latency at the
# partitions' clock pins; returns the largest distance from the mean
proc report_port_clock {stage} {
  set registers [port_registers]
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set worst 0.0
  foreach scene [sta::scenes] {
    set name [$scene name]
    set arrivals {}
    set edges {south {} north {}}
    foreach pin $registers {
      set arrival [clock_arrival $pin $name]
      lappend arrivals $arrival
      set y [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 1]
      dict lappend edges [expr {$y < $middle ? "south" : "north"}] $arrival
    }
    set average [mean $arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set off [expr {max($average - $low, $high - $average)}]
    set worst [expr {max($worst, $off)}]
    puts [format "PORT CLOCK %s %s: %d registers, latency mean %.1f min %.1f max %.1f ps, at most %.1f ps from the mean" \
      $stage $name [llength $registers] $average $low $high $off]
    dict for {edge values} $edges {
      if {[llength $values]} {
        puts [format "PORT CLOCK %s %s: %d on the %s half, mean %.1f ps" $stage $name [llength $values] $edge [mean $values]]
      }
    }
    foreach partition [get_cells -filter "ref_name == rld_part"] {
      set pin [get_pins [get_full_name $partition]/clk]
      puts [format "PORT CLOCK %s %s: %s/clk at %.1f ps" $stage $name [get_full_name $partition] [clock_arrival $pin $name]]
    }
  }
  return $worst
}

# the port registers at both edges stay within 30 ps of their mean at every corner, so that one budget serves them all
proc check_port_skew {spread} {
  set limit 30.0
  if {$spread > $limit} {
    error [format "port registers lie up to %.1f ps from their mean, over the limit of %.0f ps" $spread $limit]
  }
}
