# Leland-RLD

Leland-RLD is a four-stream ORC integer RLE v2 decoder in ASAP7 at 1.06 GHz
(943 ps). Compressed column streams arrive on a 256-bit AXI4-Stream, tagged by
stream in TDEST, and the decoded 64-bit values leave on a 512-bit AXI4-Stream.
One partition design, `rld_part`, decodes one stream with three decode lanes,
an 8 KB stream buffer, a run queue and a reorder buffer in nine SRAM macros. It
is hardened once and placed four times around the spine of `rld_top`, the
west pair as drawn and the east pair mirrored.

![rld_top routed](doc/images/rld_top_routed.png)

The routed top of release 1.1: the four partitions at the corners, the east
pair mirrored, and the spine of 28.068 um between them, where the ingress,
the four returns and the top's logic run on M2 to M7 (M7 shown in pink). The
stripes over the partitions are the M7 obstructions between the supply
straps, which keep the top's wires off the partitions. It is drawn by
`make route-top` (`flow/image.tcl`), and `make route-part` draws the routed
partition in [doc/images](doc/images/rld_part_routed.png).

## Releases

| Release | Commit | Die of `rld_top` | What changed |
|---|---|---|---|
| 1.0 | 65ff471 | 224.424 x 383.67 um, 86,104.8 um2 | first release: both levels signed off under the release bars (run 21) |
| 1.1 | 86220db | 212.328 x 383.67 um, 81,463.9 um2 | the top's area recovered from the spine; the partition, the RTL, the benches, the ports and their budgets unchanged (run 25) |

Each release is named by its commit; the repository holds no release tags.
Release 1.0 stays buildable from its commit with `make release`.

Release 1.1 narrows the spine from 40.164 to 28.068 um, 5.4% off the die.
Global-route trials run as stages of the flow (`make route-trials`) found no
overflow down to a spine of 24 um, and traced the crowding that detailed
routing would meet at 28 um to the edge pins that escaped over the partitions
through the strips; the south and north pin rows now take every second free
track of M5 and M7 and stand within the spine, in the same order. The top's
M5 straps are centred on the spine, so that its M6 straps end clear of the
partitions' pins, and M7 over each partition is an obstruction to the top's
router, so that no top wire lies over a partition, which each level's
extraction alone would miss. Two own checks are new: the top's floorplan
check on the routed top (strips and gap within 10 um, ports on their edges,
no top signal wire over a partition), and the comparison of the partition's
hand-off views with the digests of a 1.0 build. The record on the area of the
top in [runs/](runs/top_area.rst) gives the trials, their causes, the track
budgets and the route.

## Status

**Release 1.1** is commit 86220db. Run 25 is `make release` on a clean
checkout of it: both levels were built from the sources to GDS with the ECO
stage, which found nothing left to repair, and the sign-off command gave
SIGNOFF PASS on `rld_part` and on `rld_top` under the release bars, the lock,
record and goal checks included, with the top's die at 81,463.9 um2 against
the goal of at most 81,500 um2. The partition's hand-off views equal those of
a 1.0 build, digest for digest, and no signal wire of the top lies over a
partition. Flat timing meets setup and hold in both modes with every
partition port within its 1.0 budget in all four placements, every own check
and the sum of both levels' IR drop pass, and every hand-off view was built
and read back. `signoff/pending` is empty. Run 25 repeated the figures of
run 24, from which the release commit's own README took them; the commits
after 86220db add the release run's records and change no input of the
build.

Open, and listed in the records: DRC ran on a sample of windows and LVS traced
metal without a device deck, 24 of the partition's 18,170 and 5 of the top's
29,581 RTL compare points rest on random simulation, every figure with the
SRAMs rests on typical-only views, the partition's power is taken from its
own workload with the ingress to itself and so lies above its share of the
block's, hold margins at FF are thin (12.0 ps in the partition, 7.3 ps at the
top and 4.9 ps flat, on scan paths of the top), the top is 42% over its cell
estimate, and the long-run and short-run throughput has no stated bound.

## Targets and results

Figures come from run 25, the release run at commit 86220db, which repeated
run 24's at 4394f11 and, for the partition, those of 1.0's release run
(run 21) exactly, unless the row says otherwise. Every figure that rests on the SRAMs' typical-only Liberty
views (power, IR drop, the macros' timing) is an estimate.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 943 ps, no negative slack | `rld_part` +24.0 ps; `rld_top` +80.2 ps with the partitions' views; flat +16.1 ps | 25, 86220db |
| Hold at SS, TT and FF | no negative slack | `rld_part` +12.0 ps at FF, +30.7 ps at SS; `rld_top` +7.3 ps at FF, +13.8 ps at TT, +22.1 ps at SS; flat +4.9 ps at FF, +17.9 ps at SS | 25, 86220db |
| Shift mode, 10 ns | no negative slack | `rld_part` setup +7.22 ns, hold +12.0 ps; `rld_top` setup +7.46 ns, hold +7.3 ps; flat setup +7.28 ns, hold +4.9 ps | 25, 86220db |
| Port budgets | every partition port within its 1.0 budget in all four placements | 840 port rows in both modes, least spare 79.0 ps late and 15.7 ps early | 25, 86220db |
| Lane throughput | at least 0.55 values a lane and cycle | 0.5566 on the block's workload run (0.6093 for a partition alone) | 25, 86220db |
| Single-run rate | 0.95 values a cycle for a lone direct run | 1.014 at the block's ports, 1.000 at the partition's | 25, 86220db |
| Partition cells | about 26,000 | 27,857 synthesized with `N_LANES` = 3 (22,267 with 2), 33,349 routed | 1, 2, 25 |
| Top cells | about 15,000 | 21,352 synthesized, 42% over the estimate, 30,916 placed after routing | 25, 86220db |
| SLVT share | at most 35% | 13.1% partition, 8.1% top, placed | own check, 25 |
| Partition utilization | 56% | 56.3% routed (cells and memories over the core) | own check, 25 |
| Channels | at most 10 um | partition 7.9 um widest; top: south strip 8.64 um, gap 9.768 um, north strip 8.862 um | own checks, 25 |
| Top signals over a partition | none | no signal wire or via of the top over a partition | own check, 25 |
| Ingress pin to stream-buffer write | at most 5 cycles | 3 registers to the south pair's banks, 4 to the north pair's (write on the 4th and 5th edge) | own check, 25 |
| Lane request to SRAM address | one cycle | no register between any lane request flop and the bank pins | own check, 25 |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top | `rld_part` 0.43% both rails; `rld_top` 1.48% VDD, 2.06% VSS at the bump model; sum 1.91% VDD, 2.49% VSS | 25, 86220db |
| Clock skew and insertion | port registers within 30 ps of their mean | `rld_part` 12.5 ps; `rld_top` 15.9 ps (sign-off); flat, every register within 19.3 ps of its level's mean, insertion 310 ps (top) and 328 to 335 ps (partitions) at SS | 25, 86220db |
| Scan | 8 chains a partition, 4 at the top | 8 chains of 708 flops, 4 at the top, all 36 shifted end to end with `scan_en` driven by its rule | own check, 25 |
| DRC and LVS | clean | clean at both levels (DRC on a sample of windows, LVS traced without a device deck) | 25, 86220db |
| Four-state reset | no control output unknown after reset | none unknown, in the RTL and both placed netlists | own check, 25 |
| Coverage | 90% of lines and branches | `rld_part` 99.6% and 99.6% on its own bench; `rld_top` 99.3% and 99.1% | 25, 86220db |
| Mutants | 26 of 30, 14 of 20 in control, main bench alone | `rld_part` 26 of 30 and 19 of 20; `rld_top` 26 of 30 and 19 of 20 | 25, 86220db |
| Outline (goal) | `rld_part` die at most 16,420 um2; `rld_top` at most 86,110 um2 (locked) and at most 81,500 um2 (release 1.1) | 16,416.5 um2 (92.124 x 178.2 um); 81,463.9 um2 (212.328 x 383.67 um) | 25, 86220db |
| Partition unchanged | the views of release 1.0 | all ten hand-off views of `rld_part` equal the digests of a 1.0 build | own check, 25 |
| Sign-off | SIGNOFF PASS at both levels under the release bars | `rld_part` SIGNOFF PASS, 29 checks; `rld_top` SIGNOFF PASS, 30 checks, the lock, record, goals and levels checks included at both | 25, 86220db |

The block draws 217.6 mW on the workload at the typical corner (run 25),
with each partition counted at the 49.7 mW of its own bench's workload, of
which 39.3 mW is the memories. The runs, their records and the sign-off reports'
excerpts are in [runs/](runs/index.rst).

## RTL freeze

The RTL is frozen at commit 291dd1b, the last change to `rtl/` and
`macros/`. A later change to the RTL needs a reason from a report, a review
item or a failing test, recorded in [runs/](runs/index.rst). The outline at
freeze is the routed partition's core, 92.124 x 178.2 um (16,416 um2), and the
top's die, 224.424 x 383.67 um (86,105 um2), which the locked limits carry as
goals. Release 1.1 keeps the RTL and adds a goal of at most 81,500 um2 for
the top's die in its sign-off configuration.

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
failing-input tests of the flat timing, IR and top floorplan checks, `signoff` on the
function checks of both levels (lock, design, bench, coverage, mutants), the
partition's flow through global placement with its checks, equivalence of
that netlist with the RTL, the floorplan check and its failing-input test, and
`signoff --early` on both levels, the top's with the routed partition's views,
for which CI also routes the partition. `.ci/run` runs it on a clean checkout
with an empty HOME, in 10.5 minutes at commit 86220db.

`make signoff` builds both levels to GDS from the sources (`make route-part`,
`make abstract-part`, `make route-top`, with the ECO stage on each routed
database), runs the project's own checks (`make own-checks`: the routed
partition's utilization and floorplan, the routed top's channels, edges and
airspace over the partitions, ingress bound, one-cycle lane request, scan
shift through every chain, four-state reset, SLVT share), `make handoff`,
which collects the hand-off views, compares the partition's with the digests
of a 1.0 build, runs flat timing with its port table and reads every view
back, then `signoff` on each level and the sum of both levels' IR drop
(`scripts/ir_sum.py`). `make release` runs the same with the sign-off
command's release bars. The views are listed in the Leland-RLD integration
notes, section Hand-off views. Both run outside CI. `make route-trials` runs
the top's global-route trials by spine width (see the record on the area of
the top).
