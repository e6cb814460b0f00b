source flow/kit.tcl
source flow/lib.tcl
set_thread_count $::env(THREADS)

# one corner and one mode a session, as sign-off times them
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set partitions {u_part0 u_part1 u_part2 u_part3}

# both levels' routed netlists, linked flat
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rld_top

# extracted wires of the top, and of each partition under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# the top's delivered constraints, whose port budgets count from its own registers' mean clock arrival
read_constraints $::env(FLAT_SDC)
if {[llength $::unmatched]} {
  error "constraints match nothing: $::unmatched"
}

# the memories inside the partitions have a typical view only, as in the partition's own constraints
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

set report [open $::env(FLAT_REPORT) w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

# worst paths and the count of failing endpoints, setup and hold
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $check path found"
  }
  set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  say [format "FLAT %s %s %s: wns %.1f ps, tns %.1f ps, failing endpoints %d" $mode $corner $check $worst $tns $failing]
}
with_output_to_variable paths {
  report_checks -path_delay max -format end -group_path_count 10
  report_checks -path_delay min -format end -group_path_count 10
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
puts $report $paths

# clock arrival at each register, midway between early and late, as the port budgets count it; memories and
# clock gates are no sinks of the tree
proc arrival_mid {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  expr {($early + $late) / 2.0}
}
set latency {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set level top
  regexp {^(u_part[0-3])/} [get_full_name $pin] -> level
  dict lappend latency $level [arrival_mid $pin]
}
foreach level [concat top $partitions] {
  if {![dict exists $latency $level]} {
    error "no registers found in $level"
  }
  set values [dict get $latency $level]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  dict set mean_latency $level $mean
  say [format "LATENCY %s %s %s: %d registers, insertion mean %.1f min %.1f max %.1f ps, skew %.1f ps" \
    $mode $corner $level [llength $values] $mean $low $high [expr {$high - $low}]]
}
set all_values [concat {*}[dict values $latency]]
say [format "LATENCY %s %s flat: %d registers, insertion min %.1f max %.1f ps, skew %.1f ps" $mode $corner \
  [llength $all_values] [tcl::mathfunc::min {*}$all_values] [tcl::mathfunc::max {*}$all_values] \
  [expr {[tcl::mathfunc::max {*}$all_values] - [tcl::mathfunc::min {*}$all_values]}]]

# every signal port of every partition, timed at the partition's own leaf pin on the port's net (the port
# buffer's input, or the driver of an output), so that the partition's wire to its pin counts to the outside
set table [open $::env(FLAT_PORTS) w]
puts $table "mode,corner,period_ps,instance,port,direction,leaf_pin,latency_ps,arrival_max_ps,arrival_min_ps,required_max_ps,required_min_ps,slack_max_ps,slack_min_ps"
set period [sta::time_sta_ui [[lindex [get_clocks core_clk] 0] period]]
proc worst {pins property pick} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {[string is double -strict $value] && abs($value) < 1e9} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  format %.1f [tcl::mathfunc::$pick {*}$values]
}
set ports 0
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set port [string range [get_full_name $pin] [string length $partition/] end]
    if {$port in {clk VDD VSS}} continue
    set direction [get_property $pin direction]
    set side [expr {$direction eq "input" ? "input" : "output"}]
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $partition/$port]] {
      if {![$leaf is_hierarchical] && [get_property $leaf direction] eq $side} {
        lappend leaves $leaf
      }
    }
    if {![llength $leaves]} {
      say "PORT $partition/$port: no leaf pin of the partition on its net"
      continue
    }
    incr ports
    puts $table [join [list $mode $corner $period $partition $port $direction \
      [get_full_name [lindex $leaves 0]] [format %.1f [dict get $mean_latency $partition]] \
      [worst $leaves arrival_max max] [worst $leaves arrival_min min] [worst $leaves required_max min] [worst $leaves required_min max] \
      [worst $leaves slack_max min] [worst $leaves slack_min min]] ,]
  }
}
say "PORTS $mode $corner: $ports partition ports timed"
close $table
close $report
