# rounds up to the next multiple of step
proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

# instances of a master, in dictionary order of their names, so that banks keep the RTL's indices
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc master_size {master} {
  set master [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# tie cells whose outputs reach nothing
proc remove_unloaded_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
    }
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# reads the constraints and keeps in ::unmatched each query that found nothing, since the timer goes on with
# an empty list and only warns
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched {}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $file
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }

  # a level's bounds for its layout stages alone, which the delivered constraints and sign-off do not carry
  if {[info exists ::layout_stage] && [file exists flow/$::design/stage_bounds.tcl]} {
    source flow/$::design/stage_bounds.tcl
  }
}

# track positions of a pin layer, in database units across its direction, that keep two pitches clear of supply wires
proc free_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set keep_out [expr {2 * [$layer getPitch]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} continue
        if {$horizontal} {
          lappend straps [list [expr {[$wire yMin] - $keep_out}] [expr {[$wire yMax] + $keep_out}]]
        } else {
          lappend straps [list [expr {[$wire xMin] - $keep_out}] [expr {[$wire xMax] + $keep_out}]]
        }
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  set tracks {}
  foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    set clear 1
    foreach strap $straps {
      if {$position > [lindex $strap 0] && $position < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# places ports in order along one die edge (east, south or north) between low and high microns, alternating the pin
# layers, each on the first free track at or past its even share of the span
proc place_pin_row {names edge low high} {
  global pin_layers pin_tracks pin_next pin_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {![info exists pin_count]} {
    set pin_count 0
  }
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set along $low
  foreach name $names {
    set layer [lindex $pin_layers [expr {$pin_count % [llength $pin_layers]}]]
    if {![info exists pin_tracks($layer)]} {
      set pin_tracks($layer) [free_tracks $layer]
    }
    if {![info exists pin_next($edge,$layer)]} {
      set pin_next($edge,$layer) 0
    }
    set index $pin_next($edge,$layer)
    while {[lindex $pin_tracks($layer) $index] ne "" && [lindex $pin_tracks($layer) $index] < round($along * $dbu)} {
      incr index
    }
    set track [lindex $pin_tracks($layer) $index]
    if {$track eq ""} {
      error "no free $layer track left on the $edge edge for $name"
    }
    set track [expr {double($track) / $dbu}]
    switch $edge {
      east { set location [list [expr {double([$die xMax]) / $dbu}] $track] }
      south { set location [list $track [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $track [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set pin_next($edge,$layer) [expr {$index + 1}]
    incr pin_count
    set along [expr {$along + $step}]
  }
}
