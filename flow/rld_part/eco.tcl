# the repair aims at the constraints alone: the routed flow already kept 10 ps of hold in hand
set eco_setup_margin 0
set eco_hold_margin 0

source flow/eco.tcl
