include = "signoff/rld_part.limits.toml"
design = "designs/rld_part.json"

[files]
synth = "build/flow/rld_part/synth/netlist.v"
def = "build/flow/rld_part/final.def"
gds = "build/flow/rld_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rld_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rld_part.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched by the layout flow"

[power]
workload = "test=workload"
