source flow/setup.tcl

# a test of these checks breaks the layout or its constraints here first
if {[info exists ::env(CHECK_FAULT)]} {
  source $::env(CHECK_FAULT)
}

set block [ord::get_db_block]
set failures 0
set out [open $::env(CHECK_FILE) w]
proc verdict {name problems} {
  global out failures
  if {[llength $problems]} {
    puts $out "FAIL $name: [llength $problems]"
    foreach problem [lrange $problems 0 19] {
      puts $out "  $problem"
    }
    incr failures
  } else {
    puts $out "PASS $name"
  }
}

# every endpoint constrained, every constraint matched
tee -variable setup -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks}
verdict "timing setup" [lsearch -all -inline -not [split $setup \n] {}]
verdict "constraints that match nothing" $::unmatched

# macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
    if {[$inst getPlacementStatus] ne "PLACED" || ![$inst isFixed]} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
verdict "macros" $problems

# supplies: every supply pin on its net, and each net's grid joined together and to the block pins
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
verdict "supply pins" $problems
foreach net {VDD VSS} {
  # cells are not yet on their rows after global placement, so the grid is checked on its own
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    verdict "grid $net" [list $message]
  } else {
    verdict "grid $net" {}
  }
}

close $out
if {$failures} {
  error "$failures checks failed, see $::env(CHECK_FILE)"
}
