# Once the tree is built, each chain keeps its flops but is ordered again: along the chain, stretches of
# $restitch_stretch consecutive flops are put in order of falling clock arrival, so that a shift path inside a
# stretch never captures later than it launches. Only the path into each stretch keeps a skew to repair.
set block [ord::get_db_block]
set restitch_stretch 32

# the scan inputs that a net reaches, through the buffers and inverters that repair put on it
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

proc flop_clock_arrival {inst} {
  set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "[$inst getName] has no clock arrival"
  }
  return $arrival
}

proc hop_length {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set worse_before 0
set worse_after 0
set length_before 0
set length_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      error "chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend flops [list $flop [flop_clock_arrival $flop]]
    set net [[$flop findITerm QN] getNet]
  }
  set last_net $net

  # the chain's end is its scan-out buffer, which keeps its place
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$out_buffer eq "NULL" || [[$out_buffer findITerm A] getNet] ne $last_net} {
    error "chain $chain ends after [llength $flops] flops on [$last_net getName], not at scan_out_buffer_$chain: [lmap iterm [$last_net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]"
  }

  set ordered {}
  for {set start 0} {$start < [llength $flops]} {incr start $restitch_stretch} {
    set stretch [lrange $flops $start [expr {$start + $restitch_stretch - 1}]]
    lappend ordered {*}[lsort -real -decreasing -index 1 $stretch]
  }
  foreach pair {flops ordered} counter {worse_before worse_after} length {length_before length_after} {
    set list [set $pair]
    for {set index 1} {$index < [llength $list]} {incr index} {
      set previous [lindex $list [expr {$index - 1}]]
      if {[lindex $list $index 1] > [lindex $previous 1] + 0.005} {
        incr $counter
      }
      incr $length [hop_length [lindex $previous 0] [lindex $list $index 0]]
    }
  }

  # the scan inputs move to their new predecessors' outputs
  set net [$scan_in getNet]
  foreach entry $ordered {
    set flop [lindex $entry 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set buffer_input [$out_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $net
  puts "scan restitch: chain $chain, [llength $ordered] flops"
}

# buffers and inverters that fed a scan input only, now without a load
set removed 1
set count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      set removed 1
      incr count
    }
  }
}
puts "scan restitch: shift hops capturing over 5 ps later than they launch, $worse_before before and $worse_after after"
puts "scan restitch: flop to flop distance [format %.0f [microns $length_before]] um before and\
  [format %.0f [microns $length_after]] um after; $count buffers and inverters removed"
