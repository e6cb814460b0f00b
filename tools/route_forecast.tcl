# the layout tool's forecast of detailed routing, which the flow reaches under its own name

# where a first detailed routing of the placed and globally routed design would leave violations: routes a copy,
# changes nothing, and writes the crowded places to a CSV (x0, y0, x1, y1 in microns, violations, nets) and one
# FORECAST line to the log
proc routing_forecast {csv_file} {
  set report [file rootname $csv_file].rpt
  with_output_to_variable text {
    set routes [check_routability -allow_congestion -report_file $report]
  }
  puts $text
  set violations 0
  if {[regexp {leaves (\d+) violations among (\d+) nets} $text -> violations nets] == 0} {
    set nets 0
  }
  if {![regexp {tightest area, \(([-0-9.]+), ([-0-9.]+)\) \(([-0-9.]+), ([-0-9.]+)\) um, asks for (\d+)%} $text \
        -> x0 y0 x1 y1 tightest]} {
    error "the routing forecast gives no tightest area"
  }
  if {![regexp {(\d+)% of the die asks for over 100%} $text -> crowded]} {
    error "the routing forecast gives no crowded share of the die"
  }
  set out [open $csv_file w]
  puts $out "x0,y0,x1,y1,violations,nets"
  set file [open $report]
  set marker {}
  foreach line [split [read $file] \n] {
    if {[regexp {comment: (\d+) violations, (\d+) nets} $line -> count count_nets]} {
      set marker [list $count $count_nets]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> bx0 by0 bx1 by1]} {
      if {$marker eq ""} {
        error "a crowded place of $report has no count"
      }
      puts $out [join [list $bx0 $by0 $bx1 $by1 {*}$marker] ,]
      set marker {}
    }
  }
  close $file
  close $out
  puts "FORECAST routes $routes violations $violations nets $nets tightest $tightest% at ($x0 $y0) ($x1 $y1) um,\
    over 100% on $crowded% of the die"
  return $routes
}
