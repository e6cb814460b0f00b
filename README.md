# Leland-RLD

Leland-RLD is a four-stream ORC integer RLE v2 decoder in ASAP7 at 1.06 GHz
(943 ps). Compressed column streams arrive on a 256-bit AXI4-Stream, tagged by
stream in TDEST, and the decoded 64-bit values leave on a 512-bit AXI4-Stream.
One partition design, `rld_part`, decodes one stream with three decode lanes,
an 8 KB stream buffer, a run queue and a reorder buffer in nine SRAM macros. It
is hardened once and placed four times around the spine of `rld_top`, the
west pair as drawn and the east pair mirrored.

**Status: SIGNOFF PASS at both levels.** Both levels were built from a
clean checkout to routed databases and GDS (runs 12 and 13), and the
sign-off command gave SIGNOFF PASS on `rld_part` and on `rld_top` on those
layouts (runs 15 and 16). Flat timing across both levels meets setup and
hold in both modes, with every partition port within its budget in all four
placements (run 14), and the project's own checks and the sum of both
levels' IR drop pass. `make signoff` on a clean checkout of commit c5a088c
repeated all of it in one run (run 17), with identical layouts. The release bars (`--release`) were not run: at a
release only the top's bench counts, which catches 25 of the partition's 30
mutants against 26.

![rld_top routed](doc/images/rld_top_routed.png)

The routed top (run 13): the four partitions at the corners, the east pair
mirrored, and the spine between them, where the ingress, the four returns and
the top's logic run on M2 to M7 (M7 shown in pink). It is made by
`make route-top` (`flow/image.tcl`); `make route-part` draws the routed
partition in [doc/images](doc/images/rld_part_routed.png).

## RTL freeze

The RTL is frozen at commit 291dd1b, the last change to `rtl/` and
`macros/`; the commit that adds this section declares the freeze. A later
change to the RTL needs a reason from a report, a review item or a failing
test, recorded in [runs/](runs/index.rst). The outline for the locked limits
is the routed partition's core, 92.124 x 178.2 um (16,416 um2), and the top's
die, 224.424 x 383.67 um (86,105 um2).

## Targets and results

Runs 12 and 13 are both levels built from a clean checkout of commit 827232c
and signed off in full, run 14 is flat timing across them, and runs 15 and 16
are sign-off again on the same layouts at commit 4209149, with the
partition's own bench and the crossing entry added. Figures that rest on the
SRAMs' typical-only Liberty views (power, IR drop, the macros' timing) are
estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 943 ps, no negative slack | `rld_part` +24.0 ps; `rld_top` +45.6 ps with the partitions' views; flat +16.1 ps | 12; 13; 14 |
| Hold at SS and FF | no negative slack | `rld_part` +12.0 ps at FF, +30.7 ps at SS; `rld_top` +13.1 ps at FF; flat +12.1 ps at FF, +30.4 ps at SS | 12; 13; 14 |
| Shift mode, 10 ns | no negative slack | `rld_part` setup +7.22 ns, hold +12.0 ps; flat setup +7.37 ns, hold +12.1 ps | 12; 14 |
| Port budgets | every partition port within its budget in all four placements | 840 port rows in both modes, least spare 120.3 ps late and 17.7 ps early | 14 |
| Lane throughput | at least 0.55 values a lane and cycle | 0.5566 on the workload run | bench, 12 |
| Partition cells | about 26,000 | 27,857 synthesized with `N_LANES` = 3 (22,267 with 2), 33,349 routed | 1, 2, 12 |
| Top cells | about 15,000 | 21,352 synthesized, 42% over the estimate, 33,194 routed | 13 |
| SLVT share | at most 35% | 13.1% partition, 5.5% top, placed | own check, 12, 13 |
| Partition utilization | 56% | 56.3% routed (cells and memories over the core) | own check, 12 |
| Channels | at most 10 um | 7.9 um widest | own check, 12 |
| Ingress pin to stream-buffer write | at most 5 cycles | 3 registers to the south pair's banks, 4 to the north pair's (write on the 4th and 5th edge) | own check, 12, 13 |
| Lane request to SRAM address | one cycle | no register between any lane request flop and the bank pins | own check, 12 |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top | `rld_part` 0.42% VDD, 0.42% VSS; `rld_top` 1.05% VDD, 1.58% VSS at the bump model; sum 1.47% VDD, 2.00% VSS (estimates) | 12; 13; own check |
| Clock skew and insertion | port registers within 30 ps of their mean | `rld_part` 12.5 ps (sign-off); `rld_top` 17.8 ps (sign-off); flat, every register within 22.1 ps of its level's mean, insertion 314 ps (top) and 331 ps (partitions) at SS | 12; 13; 14 |
| Scan | 8 chains a partition, 4 at the top | 8 chains of 708 flops, 4 at the top, all 36 shifted end to end | own check, 12, 13 |
| DRC and LVS | clean | clean at both levels (sign-off; DRC on a sample of windows, LVS traced without a device deck) | 12; 13 |
| Four-state reset | no control output unknown after reset | none unknown, in the RTL and both placed netlists | own check, 12, 13 |
| Coverage | 90% of lines and branches | `rld_part` 99.5% and 99.2%; `rld_top` 99.3% and 99.1% | 12; 13 |
| Mutants | 26 of 30, 14 of 20 in control | `rld_part` 26 of 30 with its own bench (25 with the top's bench alone); `rld_top` 26 of 30 | 15; 13 |
| Outline (goal) | `rld_part` die at most 16,420 um2; `rld_top` at most 86,110 um2 | 16,416.5 um2 (92.124 x 178.2 um); 86,104.8 um2 (224.424 x 383.67 um) | 12; 13 |
| Sign-off | SIGNOFF PASS at both levels | `rld_part` SIGNOFF PASS, 28 checks; `rld_top` SIGNOFF PASS, 30 checks, with the record check | 15; 16; 17 |

The partition draws 47.6 mW on the workload at the typical corner, of which
38.8 mW is the memories, and the block 207.4 mW (estimates). The runs, their
records and the full sign-off reports' excerpts are in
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

which runs the reference model's tests and the failing-input tests of the
flat timing and IR checks, `signoff` on the function checks of both levels
(lock, design, bench, coverage, mutants), the partition's flow through global
placement with its checks, equivalence of that netlist with the RTL, the
floorplan check and its failing-input test, and `signoff --early` on both
levels, the top's with the routed partition's views, for which CI also routes
the partition. `.ci/run` runs it on a clean checkout in about 20 minutes.

`make signoff` builds both levels to GDS from the sources (`make route-part`,
`make abstract-part`, `make route-top`), runs `signoff` on each level, the
project's own checks (`make own-checks`: routed utilization and floorplan,
ingress bound, one-cycle lane request, scan shift through every chain,
four-state reset, SLVT share), the sum of both levels' IR drop
(`scripts/ir_sum.py`), and `make handoff`, which collects the hand-off views
and runs flat timing with its port table (`make flat-timing`). The views are
listed in the Leland-RLD integration notes, section Hand-off views. It runs
outside CI and took 79 minutes in run 17, most of it in the two sign-off
runs.

Not run: the sign-off command's release bars (`--release`), which count only
the top's bench and so hold the partition at 25 of 30 mutants.
