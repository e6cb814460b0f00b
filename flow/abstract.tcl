source flow/setup.tcl

estimate_parasitics -placement

# every layer that the block uses is closed over its whole area, so the top routes over it on M7 alone
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
if {[info exists ::env(ABSTRACT_LIB)]} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_LIB)
}
