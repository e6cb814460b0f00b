# Leland-RLD

Leland-RLD is a four-stream ORC integer RLE v2 decoder in ASAP7 at 1.06 GHz
(943 ps). Compressed column streams arrive on a 256-bit AXI4-Stream, tagged by
stream in TDEST, and the decoded 64-bit values leave on a 512-bit AXI4-Stream.
One partition design, `rld_part`, decodes one stream with three decode lanes,
an 8 KB stream buffer, a run queue and a reorder buffer in nine SRAM macros. It
is hardened once and placed four times around the spine of `rld_top`, the
west pair as drawn and the east pair mirrored.

![rld_top routed](doc/images/rld_top_routed.png)

The routed top: the four partitions at the corners, the east pair mirrored,
and the spine between them, where the ingress, the four returns and the top's
logic run on M2 to M7 (M7 shown in pink). It is drawn by `make route-top`
(`flow/image.tcl`), and `make route-part` draws the routed partition in
[doc/images](doc/images/rld_part_routed.png).

## Status

**Release 1.0** is commit 65ff471, tagged `v1.0`. Run 21 is `make release`
on a clean checkout of it: both levels were built from the sources to GDS with
the ECO stage in the flow, which found nothing left to repair, and the
sign-off command gave SIGNOFF PASS on `rld_part` and on `rld_top` under the
release bars, each level judged on its own main bench. Flat timing across
both levels meets setup and hold in both modes with every partition port
within its budget in all four placements, the project's own checks and the
sum of both levels' IR drop pass, and every hand-off view was built and read
back. `signoff/pending` is empty.

Open, and listed in the records: DRC ran on a sample of windows and LVS traced
metal without a device deck, 24 of the partition's 18,170 RTL compare points
rest on random simulation, every figure with the SRAMs rests on typical-only
views, the partition's power is taken from its own workload with the ingress
to itself and so lies above its share of the block's, hold margins are 12 to
13 ps at FF, the top is 42% over its cell estimate, and the long-run and
short-run throughput has no stated bound. The commits after the tag add the
release run's records and change no input of the build.

## Targets and results

Figures come from run 21, the release run at commit 65ff471, unless the row
says otherwise, and every figure that rests on the SRAMs' typical-only Liberty
views (power, IR drop, the macros' timing) is an estimate.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 943 ps, no negative slack | `rld_part` +24.0 ps; `rld_top` +45.6 ps with the partitions' views; flat +16.1 ps | 21, 65ff471 |
| Hold at SS and FF | no negative slack | `rld_part` +12.0 ps at FF, +30.7 ps at SS; `rld_top` +13.1 ps at FF, +34.3 ps at SS; flat +12.1 ps at FF, +30.4 ps at SS | 21, 65ff471 |
| Shift mode, 10 ns | no negative slack | `rld_part` setup +7.22 ns, hold +12.0 ps; `rld_top` setup +7.53 ns, hold +13.1 ps; flat setup +7.37 ns, hold +12.1 ps | 21, 65ff471 |
| Port budgets | every partition port within its budget in all four placements | 840 port rows in both modes, least spare 120.3 ps late and 17.7 ps early | 21, 65ff471 |
| Lane throughput | at least 0.55 values a lane and cycle | 0.5566 on the block's workload run (0.6093 for a partition alone) | 21, 65ff471 |
| Single-run rate | 0.95 values a cycle for a lone direct run | 1.014 at the block's ports, 1.000 at the partition's | 21, 65ff471 |
| Partition cells | about 26,000 | 27,857 synthesized with `N_LANES` = 3 (22,267 with 2), 33,349 routed | 1, 2, 21 |
| Top cells | about 15,000 | 21,352 synthesized, 42% over the estimate, 33,194 routed | 21, 65ff471 |
| SLVT share | at most 35% | 13.1% partition, 5.5% top, placed | own check, 21 |
| Partition utilization | 56% | 56.3% routed (cells and memories over the core) | own check, 21 |
| Channels | at most 10 um | 7.9 um widest | own check, 21 |
| Ingress pin to stream-buffer write | at most 5 cycles | 3 registers to the south pair's banks, 4 to the north pair's (write on the 4th and 5th edge) | own check, 21 |
| Lane request to SRAM address | one cycle | no register between any lane request flop and the bank pins | own check, 21 |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top | `rld_part` 0.43% both rails; `rld_top` 1.06% VDD, 1.65% VSS at the bump model; sum 1.49% VDD, 2.08% VSS | 21, 65ff471 |
| Clock skew and insertion | port registers within 30 ps of their mean | `rld_part` 12.5 ps, `rld_top` 17.8 ps (sign-off); flat, every register within 22.1 ps of its level's mean, insertion 314 ps (top) and 331 ps (partitions) at SS | 21, 65ff471 |
| Scan | 8 chains a partition, 4 at the top | 8 chains of 708 flops, 4 at the top, all 36 shifted end to end with `scan_en` driven by its rule | own check, 21 |
| DRC and LVS | clean | clean at both levels (DRC on a sample of windows, LVS traced without a device deck) | 21, 65ff471 |
| Four-state reset | no control output unknown after reset | none unknown, in the RTL and both placed netlists | own check, 21 |
| Coverage | 90% of lines and branches | `rld_part` 99.6% and 99.6% on its own bench; `rld_top` 99.3% and 99.1% | 21, 65ff471 |
| Mutants | 26 of 30, 14 of 20 in control, main bench alone | `rld_part` 26 of 30 and 19 of 20; `rld_top` 26 of 30 and 19 of 20 | 21, 65ff471 |
| Outline (goal) | `rld_part` die at most 16,420 um2; `rld_top` at most 86,110 um2 | 16,416.5 um2 (92.124 x 178.2 um); 86,104.8 um2 (224.424 x 383.67 um) | 21, 65ff471 |
| Sign-off | SIGNOFF PASS at both levels under the release bars | `rld_part` SIGNOFF PASS, 29 checks; `rld_top` SIGNOFF PASS, 30 checks, the record check included at both | 21, 65ff471 |

The block draws 215.8 mW on the workload at the typical corner, with each
partition counted at the 49.7 mW of its own bench's workload, of which
39.3 mW is the memories. The runs, their records and the sign-off reports'
excerpts are in [runs/](runs/index.rst).

## RTL freeze

The RTL is frozen at commit 291dd1b, the last change to `rtl/` and
`macros/`. A later change to the RTL needs a reason from a report, a review
item or a failing test, recorded in [runs/](runs/index.rst). The outline at
freeze is the routed partition's core, 92.124 x 178.2 um (16,416 um2), and the
top's die, 224.424 x 383.67 um (86,105 um2), which the locked limits carry as
goals.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | simulation models of the three SRAM macros and the clock-gate cell |
| `model/` | reference model of ORC RLE v2 and the block, and the case generator |
| `tb/` | self-checking testbenches of the top and of the partition |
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

which runs, three steps at a time, the reference model's tests and the
failing-input tests of the flat timing and IR checks, `signoff` on the
function checks of both levels (lock, design, bench, coverage, mutants), the
partition's flow through global placement with its checks, equivalence of
that netlist with the RTL, the floorplan check and its failing-input test, and
`signoff --early` on both levels, the top's with the routed partition's views,
for which CI also routes the partition. `.ci/run` runs it on a clean checkout
with an empty HOME, in 11.7 minutes at commit 6c48d9f.

`make signoff` builds both levels to GDS from the sources (`make route-part`,
`make abstract-part`, `make route-top`, with the ECO stage on each routed
database), runs the project's own checks (`make own-checks`: routed
utilization and floorplan, ingress bound, one-cycle lane request, scan shift
through every chain, four-state reset, SLVT share), `make handoff`, which
collects the hand-off views, runs flat timing with its port table and reads
every view back, then `signoff` on each level and the sum of both levels' IR
drop (`scripts/ir_sum.py`). `make release` runs the same with the sign-off
command's release bars. The views are listed in the Leland-RLD integration
notes, section Hand-off views. Both run outside CI.
