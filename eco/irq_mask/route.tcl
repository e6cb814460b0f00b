source flow/kit.tcl
set_thread_count $::env(THREADS)
set design rld_top
source flow/$design/setup.tcl

# a scratch session from the patched DEF: one from the database crashes once its nets are made special
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set output $::env(ECO_OUTPUT)

set touched {}
set file [open $::env(ECO_TOUCHED_NETS)]
foreach line [split [read $file] \n] {
  set name [string trim [regsub {#.*} $line {}]]
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    error "touched net $name is not in the patched design"
  }
  dict set touched $name 1
}
close $file

# every other net, the clock and the supplies included, is held as special wiring, since the router rips up the
# regular wires of neighbours and clock trunks. It ignores the regular wires of a special net, so each shape becomes
# a special box. The boxes have square ends (shape STRIPE), because the router extends an unshaped box by half its
# width, which the shape already holds. The router takes a box's width from its cross dimension, which must be even:
# a box with both sides odd is laid as two that overlap.
set held 0
set boxes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        set layer [$shape getTechLayer]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set pieces [list [list $x0 $y0 $x1 $y1]]
        if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
          set pieces [list [list $x0 $y0 [expr {$x1 - 1}] $y1] [list [expr {$x0 + 1}] $y0 $x1 $y1]]
        }
        foreach piece $pieces {
          lassign $piece x0 y0 x1 y1
          set direction $::odb::dbSBox_VERTICAL
          if {($y1 - $y0) % 2 == 0 && ([$layer getDirection] eq "HORIZONTAL" || ($x1 - $x0) % 2)} {
            set direction $::odb::dbSBox_HORIZONTAL
          }
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $direction
        }
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO held: $held nets as special wiring in $boxes boxes, [dict size $touched] nets to route"

# the patch's nets alone, on the top's own layers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $output.congestion.rpt -verbose
detailed_route -output_drc $output.drc.rpt
set violations [detailed_route_num_drvs]
puts "routing violations: $violations"
if {$violations} {
  error "the ECO route left $violations violations, which $output.drc.rpt lists"
}

set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "ECO nets left without wiring: $unrouted"
}

write_def $output.def
