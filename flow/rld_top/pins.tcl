source flow/lib.tcl

set block [ord::get_db_block]

# ingress enters the south edge west of the clock, reset, ready and scan east of it; egress, status and the
# interrupt leave the north edge
set ingress {}
set scan_inputs {}
set scan_outputs {}
set egress {}
set status {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    clk - rst_n - scan_en - s_axis_tready {}
    s_axis_* { lappend ingress $name }
    scan_in* { lappend scan_inputs $name }
    scan_out* { lappend scan_outputs $name }
    m_axis_* { lappend egress $name }
    stat_* - irq { lappend status $name }
    default { error "port $name belongs to no interface of the pin order" }
  }
}
set south_east [concat rst_n s_axis_tready scan_en [lsort -dictionary $scan_inputs] [lsort -dictionary $scan_outputs]]
set north [concat [lsort -dictionary $egress] [lsort -dictionary $status]]

# all of it centred on the spine, the clock at its middle
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set gap 0.5
set west_end [expr {$centre - $gap}]
place_pin_row [lsort -dictionary $ingress] south [expr {$west_end - $pin_pitch * [llength $ingress]}] $west_end
place_pin_row clk south $centre $centre
place_pin_row $south_east south [expr {$centre + $gap}] [expr {$centre + $gap + $pin_pitch * [llength $south_east]}]
set half [expr {$pin_pitch * [llength $north] / 2}]
place_pin_row $north north [expr {$centre - $half}] [expr {$centre + $half}]
