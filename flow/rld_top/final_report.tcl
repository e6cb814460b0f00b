source flow/final_report.tcl

# each partition chain begins at a scan_in pin of the partition, which its timing view checks
report_scan_hold "partition scan inputs" [get_pins -of_objects [get_cells -filter "ref_name == rld_part"] \
  -filter "name =~ scan_in*"]

source flow/rld_top/port_clock.tcl

# spread of the port registers' clock and the partitions' clock pins, on the extracted wires
with_output_to_variable port_clock { set spread [report_port_clock final] }
set out [open $report a]
puts $out $port_clock
close $out
puts $port_clock
check_port_skew $spread
