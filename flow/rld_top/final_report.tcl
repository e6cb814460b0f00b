source flow/final_report.tcl
source flow/rld_top/port_clock.tcl

# spread of the port registers' clock and the partitions' clock pins, on the extracted wires
with_output_to_variable port_clock { set spread [report_port_clock final] }
set out [open $report a]
puts $out $port_clock
close $out
puts $port_clock
check_port_skew $spread
