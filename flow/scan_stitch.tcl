source flow/lib.tcl

# spare groups first, so that their flops join the chains like every other scan flop
source flow/$design/spares.tcl
source flow/spares.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# each flop by its place across the scan ports' edge and by its distance from that edge
set die [$block getDieArea]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $scan_edge {
    east { lappend flops [list $y [expr {[$die xMax] - $x}] $inst] }
    south { lappend flops [list $x [expr {$y - [$die yMin]}] $inst] }
  }
}

# one band of equal flop count per chain along the edge; each chain runs away from the edge through one half of its
# band and back through the other, so that both of its ends lie near the scan ports
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [lmap flop [concat $outward $inward] { lindex $flop 2 }]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set chain 0
foreach flops_in_chain $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops_in_chain {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # the RTL ties the scan outputs low: that driver gives way to a buffer from the chain's last flop
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set kind [[$driver getMaster] getName]
      if {![string match TIE* $kind] && ![string match BUF* $kind]} {
        error "scan_out\[$chain\] is driven by [$driver getName] ($kind), not by a tie"
      }
      odb::dbInst_destroy $driver
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $out_net
  set last [lindex $flops_in_chain end]
  $out_buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $out_buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $flops_in_chain] flops"
  incr chain
}
remove_unloaded_ties
global_connect
