#!/bin/sh
# shows that each layout check of the continuous-integration flow fails on a layout or constraint broken for it:
# scripts/test_ci_checks.sh LAYOUT.odb FOLDER, with the layout command in $LAYOUT
set -u
layout=$1
folder=$2
mkdir -p "$folder"
failures=0

fault() {
  name=$1
  expect=$2
  base="$folder/$(echo "$name" | tr ' ' '_')"
  cat > "$base.tcl"
  if CHECK_FAULT="$base.tcl" CHECK_FILE="$base.txt" BLOCK=rld_part STAGE_INPUT="$layout" \
      $LAYOUT flow/checks.tcl > "$base.log" 2>&1; then
    echo "FAIL: the checks pass a layout with $name"
    failures=$((failures + 1))
  elif grep -q "^FAIL $expect" "$base.txt"; then
    echo "pass: $name is refused ($expect)"
  else
    echo "FAIL: $name is refused for another reason"
    cat "$base.txt"
    failures=$((failures + 1))
  fi
}

fault "an unconstrained output" "timing setup" <<'TCL'
unset_output_delay -clock core_clk [get_ports out_last]
TCL

fault "a constraint that matches nothing" "constraints that match nothing" <<TCL
set sdc [open $folder/unmatched.sdc w]
puts \$sdc {set_false_path -to [get_ports no_such_port]}
close \$sdc
read_constraints $folder/unmatched.sdc
TCL

fault "overlapping macros" "macros" <<'TCL'
set banks [instances_of fakeram_256x64]
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation $x [expr {$y + 1000}]
[lindex $banks 1] setPlacementStatus LOCKED
TCL

fault "an unconnected supply pin" "supply pins" <<'TCL'
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
TCL

test "$failures" -eq 0
