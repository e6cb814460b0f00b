source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# a routed level shows its wires on every signal layer; a placed one its macros, pins and cell density. the supply
# grid would hide both.
if {[info exists ::env(IMAGE_VIEW)] && $::env(IMAGE_VIEW) eq "routed"} {
  save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
} else {
  save_image -width $::env(IMAGE_WIDTH) \
    -display_option {{Layers/*} false} \
    -display_option {Layers/M4 true} \
    -display_option {Layers/M6 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE_PNG)
}
