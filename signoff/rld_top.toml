include = "signoff/rld_top.limits.toml"
design = "designs/rld_top.json"

[files]
synth = "build/flow/rld_top/synth/netlist.v"
def = "build/flow/rld_top/6_final.def"
gds = "build/flow/rld_top/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched by the layout flow"

[power]
workload = "test=workload"
