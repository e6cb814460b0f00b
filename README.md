# Leland-RLD

Leland-RLD is a four-stream ORC integer RLE v2 decoder in ASAP7 at 1.2 GHz
(833 ps). Compressed column streams arrive on a 256-bit AXI4-Stream, tagged by
stream in TDEST, and the decoded 64-bit values leave on a 512-bit AXI4-Stream.
One partition design, `rld_part`, decodes one stream with three decode lanes,
an 8 KB stream buffer, a run queue and a reorder buffer in nine SRAM macros. It
is hardened once and placed four times around the spine of `rld_top`, the
west pair as drawn and the east pair mirrored.

Release 1.5 is the 1.2 GHz grade with `stat_busy` held high between the beats
of a data packet, whatever the block holds of it; its top is laid out anew
and its partition is release 1.4's. Release 1.4 is the 1.2 GHz grade laid out
anew at both levels from RTL that carries release 1.3's interrupt mask
(configuration bit 5). Releases 1.0 to 1.3 are the 1.06 GHz grade (943 ps).

![rld_top routed](doc/images/rld_top_routed.png)

The routed top of release 1.5: the four partitions at the corners, the east
pair mirrored, and the spine of 28.068 um between them, where the ingress,
the four returns and the top's logic run on M2 to M7 (M7 shown in pink). The
gap between the pairs holds none of the top's cells, and the stripes over the
partitions are the M7 obstructions between the supply straps, which keep the
top's wires off the partitions. It is drawn by `make route-top`
(`flow/image.tcl`), and `make route-part` draws the routed partition
([doc/images](doc/images/rld_part_routed.png)).

## Releases

| Release | Commit | Die of `rld_top` | What changed |
|---|---|---|---|
| 1.0 | 65ff471 | 224.424 x 383.67 um, 86,104.8 um2 | first release: both levels signed off under the release bars (run 21) |
| 1.1 | 86220db | 212.328 x 383.67 um, 81,463.9 um2 | the top's area recovered from the spine; the partition, the RTL, the benches, the ports and their budgets unchanged (run 25) |
| 1.2 | 91984a9 | 212.328 x 383.67 um, 81,463.9 um2 | spare cells at both levels, the top's cells out of the gap, 10 ps of hold at FF; the RTL, the benches, the constraints, both outlines and every pin unchanged (run 28) |
| 1.3 | a07c37e | 212.328 x 383.67 um, 81,463.9 um2 | interrupt mask (configuration bit 5) in metal alone on 1.2's top, with 40 of its spare cells; the partition, its views, the base layers of the top and every pin unchanged (run 31) |
| 1.4 | 73ccebb | 212.328 x 383.67 um, 81,463.9 um2 | the 1.2 GHz grade at 833 ps: both levels laid out anew with the mask in the RTL, partition budgets of 550 ps, the egress queue's empty flag and head control field in registers, the top's north-edge registers at their ports, M8 and M9 at half pitch; both outlines, the signal pins and the spare groups unchanged (run 41) |
| 1.5 | 5dc0a56 | 212.328 x 383.67 um, 81,463.9 um2 | `stat_busy` high for every accepted beat of a data packet until its TLAST beat is sent; the top laid out anew from that RTL; the partition and its views, both outlines, every pin, the constraints and the budgets unchanged (run 43) |

Each release is named by its commit; the repository holds no release tags.
Releases 1.0 to 1.5 build from their commits with `make release` (runs 21,
25, 28, 31, 41 and 43). From release 1.3's commit `make signoff-1.2` signs
off 1.2's top as it stands.

Release 1.5 mends `stat_busy`, which was the OR of what the ingress, the
partition and the egress held of a stream: a data packet whose runs so far
were all dropped by an error holds nothing between its beats, so the stream
showed idle while the packet arrived. The spine now also counts each stream's
open data packet, from its first beat's acceptance to its last beat's, which
adds no register and no cycle. A generated case of such packets with their
beats tens of cycles apart passes the top's testbench and fails on a copy
without the new term (`make test-busy-gaps`). The record in
[runs/](runs/busy_mend.rst) gives the fault, the mend, the test and the new
top's figures.

Release 1.4 shortens the cycle by 110 ps with the port delays unchanged in
picoseconds. The trial at 833 ps found the partition within 5% of the period
at placement and the top 208 ps short, on the egress queues' paths into the
packers and the arbiter, which lie in the loop of the packer's pop and take
no register. The queue now keeps its empty flag and its oldest item's control
field in registers of their own, and the top holds its status, interrupt and
egress control registers at their north-edge ports during placement. The
partition's budgets give the outside 550 ps on every functional port, since
release 1.3's 650 ps left its ingress register no window between hold and
setup. The top's M8 and M9 take half the pitch, for the north end's drop,
which the 1.3 grid would have put at 2.38% of VSS against the top's 2.2%
share. No register, station or cycle was added, so the workload figure stays
at 0.5566. A simulation of the partition of its own shows short runs queued
one a cycle and fails on a copy whose short-run length is registered. The
record of the speed grade in [runs/](runs/speed_grade.rst) gives the trial's
paths, each change with its reason, the grid, the budgets and the closure.

Release 1.3 added the mask in metal alone on release 1.2's routed top, with
patches, a patch list and a script on the routed database that its commit
keeps (see the record on the interrupt mask in [runs/](runs/irq_mask_eco.rst)).
Release 1.2 added spare cells at both levels, held the top's cells in the spine
and kept 10 ps of hold at FF ([runs/](runs/spares_hold.rst)). Release 1.1
narrowed the spine from 40.164 to 28.068 um, 5.4% off the die, with the edge
pin rows on every second free track of M5 and M7 and no top wire over a
partition ([runs/](runs/top_area.rst)).

## Status

**Release 1.5** is commit 5dc0a56. Run 43 is `make release` on a clean
checkout of it, beside the locked files and with an empty build folder:
every DEF equal to run 42's, SIGNOFF PASS on `rld_part` (29 checks) and on
`rld_top` (30 checks, the record among them) under the release bars, flat
timing, the own checks, the hand-off views with their digests and the IR sum
passing, and every sign-off figure equal to run 42's. Run 42 is the build of
commit 51820c4, whose inputs 5dc0a56 keeps: both levels built from the
sources at 833 ps, the partition equal to release 1.4's view for view, and
the sign-off command gave SIGNOFF PASS on `rld_part` and on `rld_top`, the
lock, goal (the period of at most 0.833 ns among them) and levels checks
included, with the top's figures recorded. Flat timing meets setup and hold
in both modes with every partition port within its budget in all four
placements, every own check passes, the hand-off views were built and read
back, and the IR sum of both levels is within 3% on each rail. The commits
after 5dc0a56 add the release run's records and change no input of the
build.
`signoff/pending` is empty.

**Release 1.4** is commit 73ccebb, signed off under the release bars in run
41; its `stat_busy` falls between the beats of a data packet whose runs so far
were all dropped by an error.

**Release 1.3** is commit a07c37e, the 1.06 GHz grade, signed off under the
release bars in run 31.

Open, and listed in the records: DRC ran on a sample of windows and LVS traced
metal without a device deck, a few RTL compare points rest on random
simulation, every figure with the SRAMs rests on typical-only views, the
partition's power is taken from its own workload with the ingress to itself,
hold at FF is met with little to spare (11.6 ps in the partition, 12.5 ps at the top and 11.7 ps flat),
flat setup with 2.4 ps, the top's IR drop at
placement could not be measured by sign-off, the spine's lower supply layers
were left at 1.3's pitch, the top is 39% over its cell estimate, the
long-run and short-run throughput has no stated bound, and the skim unit's
one-cycle chaining is seen by its own simulation alone, not by the workload,
and the case of packets that fail in their first run runs in the project's own
target, not among the bench's twelve runs that sign-off uses.

## Targets and results

Figures come from run 42, the build of commit 51820c4, unless the row says
otherwise; the partition is release 1.4's, and its figures equal run 34's.
Every figure that rests on the SRAMs' typical-only Liberty views (power, IR
drop, the macros' timing) is an estimate.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Clock period (goal, release 1.4) | at most 0.833 ns in `func` at both levels | 0.833 ns at both levels | 42, 51820c4 |
| Setup at SS, 0.63 V, 100 C | 833 ps, no negative slack | `rld_part` +21.7 ps; `rld_top` +12.0 ps with the partitions' views; flat +2.4 ps | 42, 51820c4 |
| Hold at SS, TT and FF | no negative slack; 10 ps at FF (the project's aim from release 1.2) | `rld_part` +11.6 ps at FF, +18.2 ps at TT, +28.9 ps at SS; `rld_top` +12.5 ps at FF, +19.1 ps at TT, +29.8 ps at SS; flat +11.7 ps at FF, +28.9 ps at SS | 42, 51820c4 |
| Shift mode, 10 ns | no negative slack | `rld_part` setup +7.23 ns, hold +11.6 ps; `rld_top` setup +7.53 ns, hold +12.5 ps; flat setup +7.45 ns, hold +11.7 ps | 42, 51820c4 |
| Port budgets | every partition port within its 1.4 budget in all four placements | 840 port rows in both modes, least spare 54.7 ps late and 15.3 ps early | 42, 51820c4 |
| Lane throughput | at least 0.55 values a lane and cycle | 0.5566 on the block's workload run, as in 1.3 (0.6093 for a partition alone) | 42, 51820c4 |
| Short runs chained | one short run queued a cycle from one window | 21 runs on 21 consecutive cycles; the copy with a registered length fails | CI, 51820c4 |
| `stat_busy` inside a packet | high from a data packet's first accepted beat until its TLAST beat is sent | the bench's check passes on packets that fail in their first run, beats 15 to 50 cycles apart; the copy without the open-packet term fails 17 times | CI, 51820c4 |
| Single-run rate | 0.95 values a cycle for a lone direct run | 1.014 at the block's ports, 1.000 at the partition's | 42, 51820c4 |
| Partition cells | about 26,000 | 27,958 synthesized with `N_LANES` = 3, 34,883 routed with 450 spare cells | 42 |
| Top cells | about 15,000 | 20,923 synthesized, 39% over the estimate; 34,912 placed with 420 spare cells | 42, 51820c4 |
| Spare cells | about 30 groups in the partition, about 25 along the top's spine, every register within about 20 um of a group, all free | 30 groups (every register within 13.40 um); 28 at the top (within 15.46 um); all free and tied | own check, 42 |
| SLVT share | at most 35% | 22.9% partition, 15.0% top, final netlists | own check, 42 |
| Partition utilization | 56%, at most 60% with spares at this outline (release 1.4) | 57.28% routed: cells 31.54%, memories 25.38%, spares 0.35% | own check, 42 |
| Channels | at most 10 um | partition 7.92 um widest; top: south strip 8.64 um, gap 9.768 um, north strip 8.862 um | own checks, 42 |
| Top cells in the gap, signals over a partition | none | none in the gap; no signal wire or via of the top over a partition | own check, 42 |
| Pins | every pin of both levels as in release 1.1, unless a report shows that one must move | every signal pin of both levels and the partition's supply pins as in release 1.1; the top's VDD and VSS pins, its M9 straps, as in release 1.4 | own check, 42 |
| Ingress pin to stream-buffer write | at most 5 cycles | 3 registers to the south pair's banks, 4 to the north pair's (write on the 4th and 5th edge) | own check, 42 |
| Lane request to SRAM address | one cycle | no register between any lane request flop and the bank pins | own check, 42 |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top | `rld_part` 0.46% both rails; `rld_top` 1.08% VDD, 1.40% VSS at the bump model; sum 1.54% VDD, 1.85% VSS | 42, 51820c4 |
| Clock skew and insertion | port registers within 30 ps of their mean | `rld_part` 10.9 ps; `rld_top` 17.4 ps, insertion 313 ps at SS | 42, 51820c4 |
| Scan | 8 chains a partition, 4 at the top, balanced within one flop | 8 chains of 715 and 716 flops, 4 at the top of 2,345 and 2,346 flops, all 36 shifted end to end on the final netlists | own check, 42 |
| DRC and LVS | clean | clean at both levels (DRC on a sample of windows, LVS traced without a device deck) | 42 |
| Four-state reset | no control output unknown after reset | none unknown, in the RTL and both final netlists | own check, 42 |
| Coverage | 90% of lines and branches | `rld_part` 99.6% and 99.6% on its own bench; `rld_top` 99.3% and 99.1% | 42, 51820c4 |
| Mutants | 26 of 30, 14 of 20 in control, main bench alone | `rld_part` 26 of 30 and 19 of 20; `rld_top` 26 of 30 and 19 of 20 | 42, 51820c4 |
| Outline (goal) | `rld_part` die at most 16,420 um2; `rld_top` at most 86,110 um2 (locked) and at most 81,500 um2 (release 1.1) | 16,416.5 um2 (92.124 x 178.2 um); 81,463.9 um2 (212.328 x 383.67 um) | 42, 51820c4 |
| Sign-off | SIGNOFF PASS at every level | `rld_part` SIGNOFF PASS, 29 checks, the record check included; `rld_top` SIGNOFF PASS, 29 checks, the lock, goals and levels checks included, figures recorded with `--record` | 42, 51820c4 |

The block draws 235.2 mW on the workload at the typical corner (run 42;
236.1 mW in 1.4, 218.5 mW at 943 ps in 1.3), with each partition counted at the 53.2 mW of
its own bench's workload, of which 40.9 mW is the memories. The runs,
their records and the sign-off reports' excerpts are in
[runs/](runs/index.rst).

## RTL freeze

The RTL was frozen at commit 291dd1b, the last change to `rtl/` and `macros/`
before release 1.0. A later change to the RTL needs a reason from a report, a
review item or a failing test, recorded in [runs/](runs/index.rst). Release
1.3 made its change of function as a patch in metal; release 1.4 folds that
patch into `rtl/` and restructures the top's egress queue for the shorter
cycle (commit d0bfa54, with the report that called for it in the record of
the speed grade). Release 1.5 adds each stream's open data packet to the
busy term of `stat_busy` (commit 642a722, for the failing case in the record
on `stat_busy` between the beats of a packet). The outline at freeze is the routed partition's core, 92.124
x 178.2 um (16,416 um2), and the top's die, 224.424 x 383.67 um (86,105 um2),
which the locked limits carry as goals; release 1.1 adds a goal of at most
81,500 um2 for the top's die, and release 1.4 a goal of at most 0.833 ns on
the period at both levels.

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
| `eco/` | release 1.3's interrupt-mask ECO, kept outside the build (see below) |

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
that netlist with the RTL, the floorplan check and its failing-input test,
the simulation of short runs queued one a cycle with its failing copy
(`make test-skim-chain`), the top's testbench on packets that fail in their
first run with their beats tens of cycles apart, with its failing copy
(`make test-busy-gaps`), and `signoff --early` on both levels, the top's
with the routed partition's views, for which CI also routes the partition.
`.ci/run` runs it on a clean checkout with an empty HOME, in 7.6 minutes at
commit 51820c4.

`make signoff` builds both levels to GDS from the sources (`make route-part`,
`make abstract-part`, `make route-top`, with the ECO stage on each routed
database), runs the project's own checks (`make own-checks`: the routed
partition's utilization and floorplan, the routed top's channels, edges and
airspace over the partitions, ingress bound, one-cycle lane request, scan
shift through every chain, four-state reset, SLVT share), `make handoff`,
which collects the hand-off views, compares the partition's with the digests
of the release 1.4 build in `runs/partition_views_1.4.sha256` (written by
`make partition-digests`) and both levels' pins with release 1.4's in
`runs/pins_1.4.sha256`, runs flat timing with its port table and reads every
view back. It then runs `signoff` on `rld_part` and on `rld_top` and the sum of
both levels' IR drop (`scripts/ir_sum.py`). `make release` runs the same with the sign-off
command's release bars. The views are listed in the Leland-RLD integration
notes, section Hand-off views. Both run outside CI. `make route-trials` runs
the top's global-route trials by spine width (see the record on the area of
the top).

Release 1.3's interrupt-mask ECO stays in the tree, outside the build and CI:
its patches, patch list and layout scripts in `eco/irq_mask/`, with
`scripts/eco_derive.py`, `scripts/layout_digest.py`,
`designs/rld_top_irq_mask.json`, `signoff/rld_top_irq_mask.toml` and its
limits, and the start digests `runs/top_1.2.sha256`. They run at commit
a07c37e (release 1.3), whose Makefile includes them; the make files of later
commits do not.
