source flow/kit.tcl
set_thread_count $::env(THREADS)
set design rld_top
source flow/$design/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# dont_touch of the start, which DEF does not carry
set file [open $::env(ECO_DONT_TOUCH)]
foreach line [split [string trim [read $file]] \n] {
  lassign [regexp -all -inline {\S+} $line] kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "dont_touch $kind $name is not in the spliced design"
  }
  $object setDoNotTouch 1
}
close $file

write_db $::env(ECO_OUTPUT)
