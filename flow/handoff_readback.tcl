source flow/kit.tcl
source flow/lib.tcl
set_thread_count $::env(THREADS)

set views $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)
set mode $::env(SIGNOFF_MODE)
set report [open $::env(READBACK_REPORT) w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

proc report_slack {level} {
  global mode corner
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side] 0]
    say [format "%s %s %s %s on the hand-off views: %.1f ps" $level $mode $corner $check \
      [sta::time_sta_ui [$path slack]]]
  }
}

set level rld_top
if {[info exists ::env(READBACK_LEVEL)]} {
  set level $::env(READBACK_LEVEL)
}

# the partition alone, as a user of its netlist, wires and constraints times it
if {$level eq "rld_part"} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/rld_part/rld_part.v
  link_design rld_part
  read_spef $views/rld_part/rld_part.spef
  read_constraints $views/rld_part/rld_part_$mode.sdc
  if {[llength $::unmatched]} {
    error "constraints match nothing: $::unmatched"
  }
  say "rld_part netlist: [llength [get_cells *]] instances linked, wires and $mode constraints read"
  report_slack rld_part
} else {
  # the partition's abstract, read as the top's flow reads it
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_lef $views/rld_part/rld_part.lef
  set master [[ord::get_db] findMaster rld_part]
  if {$master eq "NULL"} {
    error "the abstract holds no rld_part"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  say [format "LEF rld_part: %.3f x %.3f um, class %s" $width $height [$master getType]]

  # signal pins on M4 and M6 at the spine edge, supply pins on M6, obstructions up to M6
  set signal_layers {}
  set supply_layers {}
  set off_edge {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {!$supply} {
      lappend lef_pins [$mterm getName]
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          dict incr supply_layers $layer
        } else {
          dict incr signal_layers $layer
          if {[$box xMax] != [$master getWidth]} {
            lappend off_edge [$mterm getName]
          }
        }
      }
    }
  }
  set obstruction_layers {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      dict set obstruction_layers [$layer getName] [$layer getRoutingLevel]
    }
  }
  say "LEF signal pins: [llength $lef_pins], shapes by layer: $signal_layers"
  say "LEF supply pin shapes by layer: $supply_layers"
  say "LEF obstructions on routing layers: [lsort -dictionary [dict keys $obstruction_layers]]"
  if {[llength $off_edge]} {
    error "[llength $off_edge] pins off the spine edge, first [lindex $off_edge 0]"
  }
  if {[lsort [dict keys $signal_layers]] ne {M4 M6} || [dict keys $supply_layers] ne {M6}} {
    error "pin layers differ from M4 and M6 for signals and M6 for supplies"
  }
  dict for {layer level} $obstruction_layers {
    if {$level > 6} {
      error "obstruction on $layer, above the partition's layers"
    }
  }

  # the partition's timing view of this corner, and the top's netlist, wires and constraints of this mode
  foreach lib [concat [corner_libs $corner] $macro_libs [list $views/rld_part/rld_part_$corner.lib]] {
    read_liberty $lib
  }
  set lib_pins [lsort [lmap port [get_lib_pins rld_part/*] { get_name $port }]]
  set missing [lmap pin [lsort $lef_pins] { if {$pin in $lib_pins} continue; set pin }]
  if {[llength $missing] || [llength $lib_pins] != [llength $lef_pins]} {
    error "the abstract and the timing view disagree on pins: [llength $lef_pins] against [llength $lib_pins]"
  }
  say "Liberty rld_part $corner: [llength $lib_pins] pins, each in the abstract"
  read_verilog $views/rld_top/rld_top.v
  link_design rld_top
  read_spef $views/rld_top/rld_top.spef
  read_constraints $views/rld_top/rld_top_$mode.sdc
  if {[llength $::unmatched]} {
    error "constraints match nothing: $::unmatched"
  }
  set partitions [get_cells -filter "ref_name == rld_part" *]
  say "top netlist: [llength $partitions] instances of rld_part linked to the timing view"
  report_slack rld_top
}
close $report
