source flow/lib.tcl

set block [ord::get_db_block]

# ports by interface; an in_ output or an out_ input is a credit
set ingress {}
set credits {}
set status {}
set egress {}
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    clk - rst_n - scan_en {}
    scan_in* { lappend scan_inputs $name }
    scan_out* { lappend scan_outputs $name }
    in_* {
      if {$input} { lappend ingress $name } else { lappend credits $name }
    }
    out_* {
      if {$input} { lappend credits $name } else { lappend egress $name }
    }
    st_* { lappend status $name }
    default { error "port $name belongs to no interface of the pin order" }
  }
}
set ingress [lsort -dictionary $ingress]
set control [concat clk rst_n [lsort -dictionary $credits] [lsort -dictionary $status]]
set scan [concat scan_en [lsort -dictionary $scan_inputs] [lsort -dictionary $scan_outputs]]
set egress [lsort -dictionary $egress]

# ingress fills the south half, the clock takes the middle of the edge, and egress the north half
set middle [expr {$core_height / 2}]
set control_pitch 0.4
set control_end [expr {$middle + $control_pitch * ([llength $control] + [llength $scan])}]
place_pin_row $ingress east $pin_margin [expr {$middle - $control_pitch}]
place_pin_row $control east $middle [expr {$middle + $control_pitch * ([llength $control] - 1)}]
place_pin_row $scan east [expr {$middle + $control_pitch * [llength $control]}] $control_end
place_pin_row $egress east [expr {$control_end + $control_pitch}] [expr {$core_height - $pin_margin}]
