source flow/kit.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# slow-corner cells first, since the first library sets the units; memories last
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
# scan cells come in only by the swap after the floorplan
set_dont_use [concat $dont_use SDF*]

# registers stay as written, in their own polarity, so that checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# inferred clock gates use the same cell as the wrappers
set_clock_gating -cells $clock_gate_cell

set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
  }
}
set_reset_inputs rst_n
read_rtl -top $top {*}$options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/netlist.v
