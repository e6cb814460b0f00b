source flow/setup.tcl

# views of the routed partition: the clock is propagated through its built tree and the wires are extracted, so
# the top's tree sees the partition's clock pin and internal latency as they are
set ::clock_tree_built 1
read_constraints constraints/$design.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# every layer that the block uses is closed over its whole area, so the top routes over it on M7 alone
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

  # the supply pins keep only their M6 straps, where the top's grid joins them; the rails on M1 and M2 lie under
  # the obstructions, and as pins they would offer the top connections that it must not make
  set supplies [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    $bterm getName
  }]
  set file [open $::env(ABSTRACT_LEF)]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set supply_pin 0
  set keep 1
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set supply_pin [expr {[lindex $words 1] in $supplies}]
      set keep 1
    } elseif {[lindex $words 0] eq "END"} {
      set supply_pin [expr {$supply_pin && [llength $words] == 1}]
      set keep 1
    } elseif {$supply_pin && [lindex $words 0] eq "LAYER"} {
      set keep [expr {[lindex $words 1] eq "M6"}]
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set file [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $file [join $kept \n]
  close $file
}
if {[info exists ::env(ABSTRACT_LIB)]} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_LIB)
}
