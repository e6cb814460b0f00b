source flow/setup.tcl

# views of the routed partition: the clock is propagated through its built tree and the wires are extracted, so
# the top's tree sees the partition's clock pin and internal latency as they are
set ::clock_tree_built 1
read_constraints constraints/$design.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# every layer that the block uses is closed over its whole area, so the top routes over it on M7 alone
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
if {[info exists ::env(ABSTRACT_LIB)]} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_LIB)
}
