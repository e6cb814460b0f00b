# Leland-RLD

Leland-RLD is a four-stream ORC integer RLE v2 decoder in ASAP7 at 1.06 GHz
(943 ps). Compressed column streams arrive on a 256-bit AXI4-Stream, tagged by
stream in TDEST, and the decoded 64-bit values leave on a 512-bit AXI4-Stream.
One partition design, `rld_part`, decodes one stream with three decode lanes,
an 8 KB stream buffer, a run queue and a reorder buffer in nine SRAM macros. It
is hardened once and placed four times around the spine of `rld_top`, the
west pair as drawn and the east pair mirrored.

**Status: not signed off.** Both levels are built from the committed
scripts to routed databases and GDS. The partition `rld_part` passes every
sign-off check that applies to it but one open item, the mutant score (24 of
30 against 26, see [runs/mutants.rst](runs/mutants.rst)): its verdict is
SIGNOFF OPEN. The top `rld_top` meets setup and hold on extracted wires in
sign-off's slack check, alone with the partition's timing views, and has
passed the other sign-off checks listed below; its full sign-off, flat timing
across both levels and the sum of both levels' IR drop have not been run.

![rld_top routed](doc/images/rld_top_routed.png)

The routed top (run 10): the four partitions at the corners, the east pair
mirrored, and the spine between them, where the ingress, the four returns and
the top's logic run on M2 to M7 (M7 shown in pink). It is made by
`make route-top` (`flow/image.tcl`); `make route-part` draws the routed
partition in [doc/images](doc/images/rld_part_routed.png).

## Targets and results

Run 9 is the partition built and signed off from a clean checkout of commit
934d8f8, and run 10 both levels built from a clean checkout of f2674b0; runs
5 and 6 are placements at 7bc78d9. Figures that rest on the
SRAMs' typical-only Liberty views (power, IR drop, the macros' timing) are
estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 943 ps, no negative slack | `rld_part` +28.7 ps; `rld_top` +18.6 ps (sign-off, extracted, each level alone) | 9; 10 |
| Hold at SS and FF | no negative slack | `rld_part` +7.1 ps at FF, +29.1 ps at SS; `rld_top` +14.7 ps at FF, +38.0 ps at SS (sign-off, each level alone) | 9; 10 |
| Shift mode, 10 ns | no negative slack | `rld_part` setup +7.76 ns, hold +7.1 ps; `rld_top` setup +7.46 ns, hold +14.7 ps | 9; 10 |
| Lane throughput | at least 0.55 values a lane and cycle | 0.5566 on the workload run | bench, 9 |
| Partition cells | about 26,000 | 27,857 synthesized with `N_LANES` = 3 (22,267 with 2) | 1, 2, 9 |
| Top cells | about 15,000 | 21,352 synthesized, 42% over the estimate | 10 |
| SLVT share | at most 35% | 13.0% partition, 10.5% top, placed | 5, 6 |
| Partition utilization | 56% | 56.3% routed (cells and macros over a 92.1 x 178.2 um core) | 9 |
| Channels | at most 10 um | 7.9 um widest | 9 |
| Ingress pin to stream-buffer write | at most 5 cycles | 3 registers to the south pair's banks, 4 to the north pair's (write on the 4th and 5th edge) | own check, 5, 6 |
| Lane request to SRAM address | one cycle | no register between any lane request flop and the bank pins | own check, 5 |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top | `rld_part` 0.42%; `rld_top` 0.75% VDD, 1.04% VSS fed over all its top straps, not the bump model (both estimates) | 9; 10 |
| Port register skew | within 30 ps of the mean | `rld_part` 10.1 ps (sign-off); `rld_top` 12.4 ps at SS, 12.1 ps at FF (flow) | 9; 10 |
| Scan | 8 chains a partition, 4 at the top | 8 chains of 708 flops, 4 of 2,321 and 2,322, all shifted end to end | own check, 5, 6 |
| DRC and LVS | clean | clean at both levels (sign-off) | 9; 10 |
| Flat timing and port budgets | every partition port within its budget in all four placements | not run | |
| Four-state reset | no control output unknown after reset | none unknown, in the RTL and both placed netlists | own check, 5, 6 |
| Sign-off | SIGNOFF PASS at both levels | `rld_part`: SIGNOFF OPEN, 26 checks pass, mutants open. `rld_top`: placement, electrical, slack, grid, macros, routing, parasitics, corners, power, lvs, ir, clocks, sdc, constrained, exceptions and drc pass on run 10, levels is open with the partition, and lock, design, bench, coverage, mutants and the early checks pass in CI; the rest has not run | 9, 10, CI |

The partition draws about 47.7 mW on the workload at the typical corner, of
which 38.8 mW is the macros (an estimate). Runs and their records are in
[runs/](runs/index.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | simulation models of the three SRAM macros and the clock-gate cell |
| `model/` | reference model of ORC RLE v2 and the block, and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | the model's tests and the generated cases |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout scripts (OpenROAD Tcl), one file per stage and level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and limits of each level |
| `doc/` | the plan, the interface, the design review and integration notes |
| `runs/` | table and records of the runs |
| `tools/` | the tool bindings: which installed tool runs each step |

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6d),
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Make `build/`
a link to a scratch folder if the checkout is small.

The test command is

    make ci

which runs the reference model's tests, `signoff` on the function checks of
both levels (lock, design, bench, coverage, mutants), the partition's flow through
global placement with its checks, equivalence of that netlist with the RTL,
the floorplan check and its failing-input test, and `signoff --early` on both
levels, the top's with the routed partition's views, for which CI also routes
the partition. `.ci/run` runs it on a clean checkout in about 18 minutes.

Hand-off views are not collected by a target yet: the GDS and netlist of each
level and the partition's LEF and Liberty lie in `build/flow/` after
`make signoff`, the SDC in `constraints/`, and no SPEF or top-level LEF is
written.

`make signoff` builds both levels to GDS from the sources (`make route-part`,
`make abstract-part`, `make route-top`), runs `signoff` on each level and then
the project's own checks (`make own-checks`: ingress bound, one-cycle lane
request, scan shift through every chain, four-state reset, SLVT share). It
runs outside CI and takes over an hour, most of it in the top's
sign-off.
