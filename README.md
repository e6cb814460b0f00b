# Leland-RLD

Leland-RLD is a four-stream ORC integer RLE v2 decoder in ASAP7 at 1.06 GHz
(943 ps). Compressed column streams arrive on a 256-bit AXI4-Stream, tagged by
stream in TDEST, and the decoded 64-bit values leave on a 512-bit AXI4-Stream.
One partition design, `rld_part`, decodes one stream with three decode lanes,
a 8 KB stream buffer, a run queue and a reorder buffer in nine SRAM macros. It
is hardened once and placed four times around the spine of `rld_top`, the
west pair as drawn and the east pair mirrored.

![rld_top after detailed placement](doc/images/rld_top_placed.png)

The picture shows `rld_top` after detailed placement (run 6), with the four
partitions at the corners and the spine between them, coloured by cell
density. It is made by `make place-top` (`flow/image.tcl`).

**Status: not signed off.** Both levels are synthesized and placed at 943 ps
from the committed scripts. Clock trees, routing, GDS and the full sign-off
have not run yet.

## Targets and results

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Clock | 943 ps at SS, 0.63 V, 100 C | `rld_part` WNS -10.5 ps, `rld_top` +14.5 ps after placement, ideal clocks | runs 5, 6 at 7bc78d9 |
| Hold at SS and FF | no negative slack | not run (no clock tree yet) | |
| Lane throughput | at least 0.55 values a lane and cycle | 0.5566 on the workload run | bench at 7bc78d9 |
| Partition cells | about 26,000 | 27,857 synthesized, `N_LANES` = 3 | run 5 |
| Top cells | about 15,000 | 21,353 synthesized, 42% over the estimate | run 6 |
| SLVT share | at most 35% | 13.0% partition, 10.5% top, placed | runs 5, 6 |
| Partition utilization | 56% routed | 52.7% placed, before tree and hold buffers (estimate) | run 5 |
| Channels | at most 10 um | 8.1 um widest, placed | run 5 |
| Ingress to stream-buffer write | at most 5 cycles | 3 (south pair) and 4 (north pair) by design; not yet measured on the netlist | |
| Lane request to SRAM address | one cycle | by design; not yet measured on the netlist | |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | not run | |
| Scan | 8 chains a partition, 4 at the top | 8 chains of 708 flops; 4 chains of about 2,321 flops | runs 5, 6 |
| Sign-off | SIGNOFF PASS at both levels | `lock`, `design`, `bench` pass at both levels; the rest not run | |

Runs and their records are in [runs/](runs/index.rst). Figures that rest on
the SRAMs' typical-only Liberty views are estimates.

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
levels. `.ci/run` runs it on a clean checkout.

Other targets: `make place-part`, `make abstract-part`, `make place-top`.
