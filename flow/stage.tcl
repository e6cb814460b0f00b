# the layout stages add the level's own bounds to its constraints (see read_constraints)
set ::layout_stage 1
source flow/setup.tcl

set output $::env(STAGE_OUTPUT)
file mkdir [file dirname $output]
source $::env(STAGE_SCRIPT)

write_db $output.odb
write_def $output.def
write_verilog -remove_cells [list $tap_cell] $output.v
