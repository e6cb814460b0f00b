source flow/setup.tcl

set block [ord::get_db_block]
set output $::env(PATCH_OUTPUT)
file mkdir [file dirname $output]

# an INSTANCE/PIN of the list, split at the last slash
proc find_pin {name number} {
  global block
  set slash [string last / $name]
  if {$slash < 1} {
    error "patch line $number: $name is not INSTANCE/PIN"
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set pin_name [string range $name [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch line $number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch line $number: instance $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  return $iterm
}

proc is_spare {inst_name} {
  global spare_cells
  regexp {^spare_\d+_(\w+)$} $inst_name -> role
  expr {[info exists role] && [dict exists $spare_cells $role]}
}

# patch list
set taken {}
set edits {}
set new_names {}
set loads {}
set number 0
set file [open $::env(PATCH_LIST)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} continue
  set words [lassign $words keyword]
  switch -- $keyword {
    take {
      # a second word may name the register that a spare flop stands for
      if {[llength $words] < 1 || [llength $words] > 2} {
        error "patch line $number: take names one instance and at most the register that it holds"
      }
      set name [lindex $words 0]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch line $number: no instance $name"
      }
      if {![is_spare $name] || [[$inst getMaster] getName] ne [dict get $spare_cells [regsub {^spare_\d+_} $name {}]]} {
        error "patch line $number: $name ([[$inst getMaster] getName]) is not a spare cell"
      }
      if {[dict exists $taken $name]} {
        error "patch line $number: $name is taken twice"
      }
      dict set taken $name $inst
    }
    net - tap {
      if {[llength $words] < [expr {$keyword eq "net" ? 3 : 2}]} {
        error "patch line $number: $keyword lacks its driver or loads"
      }
      if {$keyword eq "net"} {
        set words [lassign $words name]
        if {[$block findNet $name] ne "NULL" || $name in $new_names} {
          error "patch line $number: net $name exists already"
        }
        lappend new_names $name
      }
      set words [lassign $words driver_name]
      set driver [find_pin $driver_name $number]
      if {[[$driver getMTerm] getIoType] ne "OUTPUT"} {
        error "patch line $number: driver $driver_name is not an output"
      }
      set driven [$driver getNet]
      if {$keyword eq "net" && $driven ne "NULL"} {
        error "patch line $number: driver $driver_name drives [$driven getName] already, which takes a tap"
      }
      if {$keyword eq "tap" && $driven eq "NULL"} {
        error "patch line $number: driver $driver_name drives no net to tap"
      }
      set load_terms {}
      foreach load_name $words {
        set load [find_pin $load_name $number]
        if {[[$load getMTerm] getIoType] ne "INPUT" || [[$load getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          error "patch line $number: load $load_name is not a signal input"
        }
        if {[dict exists $loads $load_name]} {
          error "patch line $number: load $load_name is given twice"
        }
        if {$keyword eq "tap" && [$load getNet] eq $driven} {
          error "patch line $number: load $load_name is on [$driven getName] already"
        }
        dict set loads $load_name $load
        lappend load_terms $load
      }
      lappend edits [list $keyword [expr {$keyword eq "net" ? $name : [$driven getName]}] $driver $load_terms $number]
    }
    default {
      error "patch line $number: unknown keyword $keyword"
    }
  }
}
if {![llength $edits]} {
  error "the patch list connects nothing"
}

# every spare pin that the list names must belong to a taken spare
foreach edit $edits {
  lassign $edit keyword name driver load_terms number
  foreach iterm [concat [list $driver] $load_terms] {
    set inst_name [[$iterm getInst] getName]
    if {[is_spare $inst_name] && ![dict exists $taken $inst_name]} {
      error "patch line $number: spare $inst_name is used but not taken"
    }
  }
}
set used {}
foreach edit $edits {
  foreach iterm [concat [list [lindex $edit 2]] [lindex $edit 3]] {
    dict set used [[$iterm getInst] getName] 1
  }
}
foreach name [dict keys $taken] {
  if {![dict exists $used $name]} {
    puts "PATCH warning: $name is taken but not used"
  }
}

# nets that the list touches, before any change: new and tapped nets, and those that lose a load
set listed {}
foreach edit $edits {
  lassign $edit keyword name driver load_terms
  dict set listed $name 1
  foreach load $load_terms {
    if {[$load getNet] ne "NULL"} {
      dict set listed [[$load getNet] getName] 1
    }
  }
}
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isSpecial]} {
    error "patch: net $name is a special net, which this patch must not change"
  }
}
puts "PATCH list: [llength $new_names] new nets, [llength [lsearch -all -index 0 $edits tap]] taps,\
  [dict size $taken] spares taken, [dict size $loads] loads, [dict size $listed] nets"

# pins of every net, to find afterwards which nets the edits changed
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}
set before [net_pins]

# the edits: spares and their tie nets are dont_touch, which forbids a change of their pins. The nets keep it
# afterwards, the taken spares do not.
set held_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]
foreach inst [dict values $taken] {
  $inst setDoNotTouch 0
}
foreach edit $edits {
  lassign $edit keyword name driver load_terms
  if {$keyword eq "net"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    $driver connect $net
  } else {
    set net [$block findNet $name]
  }
  $net setDoNotTouch 0
  foreach load $load_terms {
    set old [$load getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $load disconnect
    }
    $load connect $net
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# the changed nets lose their wiring, to be routed again
set after [net_pins]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
if {[lsort $touched] ne [lsort [dict keys $listed]]} {
  error "patch: the database changed nets [lsort $touched], the list names [lsort [dict keys $listed]]"
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $output.nets w]
puts $out "# [llength $touched] touched nets"
puts $out [join [lsort $touched] \n]
close $out
puts "PATCH touched nets: [llength $touched] (list: [dict size $listed])"

# the region of every cell that the patch connects, for the picture
set boxes [lmap name [dict keys $used] { [$block findInst $name] getBBox }]
set region [list [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] \
  [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] \
  [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] \
  [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]]
set out [open $output.region w]
puts $out $region
close $out

# DEF does not keep dont_touch, so the session that reads the spliced DEF sets it again from this list
set out [open $output.dont_touch w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out

write_def $output.def
