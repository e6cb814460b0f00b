# spare groups at the places that the level's own spare script found ($spare_places, in microns). A later change
# of function takes its gates and flops in metal alone.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength $spare_places] != $spare_groups} {
  error "[llength $spare_places] spare places found for $spare_groups groups"
}

# gates that take the high tie; the rest, and the flops' data inputs, take the low tie
set high_roles {nand2 aoi21 aoi22}
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# the spare flops stand fixed (FIRM in the database, FIXED in DEF), so each takes a free site of a row: clear of taps, end caps, blockages and the
# other spare flops
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_site {master x y} {
  global block taken
  set width [$master getWidth]
  set height [$master getHeight]
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}] $row
  }]]
  foreach entry [lrange $rows 0 11] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set row_y [$box yMin]
    set first [expr {round(($x - [$box xMin] - $width / 2.0) / $site)}]
    for {set step 0} {$step < 400} {incr step} {
      foreach offset [list $step [expr {-$step}]] {
        set left [expr {[$box xMin] + ($first + $offset) * $site}]
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} continue
        set clear 1
        foreach other $taken {
          lassign $other x0 y0 x1 y1
          if {$left < $x1 && $right > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend taken [list $left $row_y $right [expr {$row_y + $height}]]
          return [list $left $row_y [$row getOrient]]
        }
      }
    }
  }
  error "no free site for a spare flop near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

set created 0
set group 0
foreach place $spare_places {
  lassign $place place_x place_y
  set x [expr {round($place_x * $dbu)}]
  set y [expr {round($place_y * $dbu)}]

  # ties first, each on a net of its own that no repair may buffer once the group is joined
  set members {}
  set ties {}
  foreach role {tie_low tie_high} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_cells $role]] "spare_${group}_$role"]
    set net [odb::dbNet_create $block "spare_${group}_[lindex [split $role _] 1]"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set ties $role $net
    lappend members $inst
  }

  # gates a little apart around the place, for the legaliser to put on rows; flops on free sites
  set index 0
  dict for {role master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no spare master $master_name"
    }
    if {[string match tie_* $role]} {
      set inst [$block findInst "spare_${group}_$role"]
    } else {
      set inst [odb::dbInst_create $block $master "spare_${group}_$role"]
      lappend members $inst
    }
    set tie [dict get $ties [expr {$role in $high_roles ? "tie_high" : "tie_low"}]]
    if {[string match flop* $role]} {
      [$inst findITerm D] connect $tie
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      lassign [free_site $master $x $y] left bottom orient
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      continue
    }
    if {![string match tie_* $role]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
    $inst setLocation [expr {$x + (($index % 5) - 2) * 600}] [expr {$y + (($index / 5) - 1) * 270}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr index
  }
  foreach net [dict values $ties] {
    $net setDoNotTouch 1
  }
  incr created [llength $members]
  incr group
}
global_connect
puts "spares: $group groups, $created cells"
