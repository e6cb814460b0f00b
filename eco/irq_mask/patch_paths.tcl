source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints constraints/$design.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# registers that the patch list takes or rewires: the taken spare flops and every register whose data input
# moves onto a new net
set registers {}
set file [open $::env(PATCH_LIST)]
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[lindex $words 0] eq "take" && [string match *_flop* [lindex $words 1]]} {
    lappend registers [lindex $words 1]
  }
  if {[lindex $words 0] eq "net"} {
    foreach load [lrange $words 3 end] {
      set pin [string range $load [expr {[string last / $load] + 1}] end]
      set inst [string range $load 0 [expr {[string last / $load] - 1}]]
      if {$pin eq "D" && ![string match spare_* $inst]} {
        lappend registers $inst
      }
    }
  }
}
close $file

set out [open $::env(REPORT_FILE) w]
puts $out [format "%-26s %-20s %9s %9s %9s %9s" register "" "setup SS" "hold FF" "setup SS" "hold FF"]
puts $out [format "%-26s %-20s %9s %9s %9s %9s" "" "" "into D" "into D" "from QN" "from QN"]
set worst {setup 1e9 hold 1e9}
foreach name $registers {
  set cell [get_cells $name]
  set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set output [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
  set figures {}
  foreach {through side scene} [list -to max SS -to min FF -from max SS -from min FF] {
    set pin [expr {$through eq "-to" ? $data : $output}]
    set path [lindex [find_timing_paths $through $pin -path_delay $side -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
      error "no path $through [get_full_name $pin] at $scene"
    }
    set slack [sta::time_sta_ui [$path slack]]
    lappend figures [format %.1f $slack]
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    if {$through eq "-to" && $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  puts $out [format "%-26s %-20s %9s %9s %9s %9s" $name [get_property $cell ref_name] {*}$figures]
}
puts $out [format "PATCH PATHS worst into the patch's registers: setup %.1f ps at SS, hold %.1f ps at FF" \
  [dict get $worst setup] [dict get $worst hold]]
close $out
puts [exec cat $::env(REPORT_FILE)]
