#!/bin/sh
# eqcheck job for a layout netlist against the RTL reference: tools/eqcheck_job.sh TOP LIBERTY...
top=$1
shift
libs=$(printf "'%s', " "$@")
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0}
hints: ['in/hints']
budget_wall_s: 2400
threads: 4
JOB
