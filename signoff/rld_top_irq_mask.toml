# release 1.3: the interrupt mask made in metal alone on release 1.2's routed top. The RTL and bench are the patched
# copy that make eco-tree writes; the bump model is the top's
include = ["signoff/rld_top_irq_mask.limits.toml", "signoff/rld_top.bumps.toml"]
design = "designs/rld_top_irq_mask.json"

[files]
synth = "build/eco/irq_mask/synth/netlist.v"
def = "build/eco/irq_mask/layout/6_final.def"
gds = "build/eco/irq_mask/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rld_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rld_top.sdc"]

# shift mode: the scan ports get 2 ns of the 10 ns period outside, the others keep their functional budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "rld_part"
lef = "build/flow/rld_part/abstract/rld_part.lef"
gds = "build/flow/rld_part/6_final.gds"
lib = { slow = "build/flow/rld_part/abstract/rld_part_SS.lib", typical = "build/flow/rld_part/abstract/rld_part_TT.lib", fast = "build/flow/rld_part/abstract/rld_part_FF.lib" }

# scan_in has no setup check in functional mode, so sign-off takes it as asynchronous there
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_in is read only in shift mode; in functional mode scan_en is 0 and every scan flop takes its data input, so a change of scan_in reaches no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched by the layout flow"

[power]
workload = "test=workload"

# release 1.1: the top's die recovered from the spine (at most 28.068 um at the 1.0 height); the locked outline goal
# of at most 86,110 um2 stays
[[goal]]
figure = "die_area_um2"
max = 81500

# the change is made in metal alone on release 1.2's routed top, as make rebuilds it and its digests confirm. The
# layers named here are held unchanged: the supply metals M8 and M9 and the vias above M7, so that only the signal
# metals M1 to M7 and their vias change
[frozen]
start = "build/flow/rld_top/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the interrupt mask is wired from the spare cells that release 1.2 placed, on the top's signal metals M1 to M7 and their vias alone; cells, fill, the clock tree, the pins and the supply metals above M7 stay as taped out"

# a metal-only change: no cell added, removed or moved, and no net rerouted beyond the patch list's 91 (its new
# nets, the nets that it taps and the nets that lose a pin)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 91
