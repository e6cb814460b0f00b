Spare cells, the top's placement and hold (release 1.2)
=======================================================

Release 1.2 keeps the RTL, the benches, the constraints, the corners, both
outlines, the partitions' places and orientations and every pin of both
levels of release 1.1. It adds spare cells to both levels, keeps the top's
cells out of the gap, orders the scan chains again after the clock tree, and
aims at 10 ps of hold at FF at each level and flat. Run 26 is the flow of
410bba4 in one build folder with its own checks, hand-off views, flat timing
and sign-off of both levels; run 27 is the global-route trials of the spine's
density from the same commit.

Spare cells
-----------

The stitch stage builds the groups before it stitches the chains, so the
spare flops join the chains like every other scan flop (DR-16). The
partition's 30 groups stand on a grid of 3 x 10 over its standard-cell area
(60.7 x 178.2 um) and the top's 28 along the spine, 24 of them 15.99 um apart
and two beside each end. The own check ``check-spares`` reads each routed
DEF:

========== ====== ====== ========== ============================== =============
Level      Groups Cells  Area um2   Spare flops on the chains      Worst reach
========== ====== ====== ========== ============================== =============
rld_part   30     450    58.2       12, 6, 6, 6, 6, 6, 6, 12       13.37 um
rld_top    28     420    54.3       4, 24, 24, 4                   15.29 um
========== ====== ====== ========== ============================== =============

The partition's utilization is 56.71% when routed: cells 30.98%, memories
25.38%, spares 0.35%, within the 56.8% allowed with spares. In CI the check
passes the stitched partition and fails nine broken copies, one of them a
spare flop with its scan enable tied to its group's low tie.

The top's spill and its longer wire
-----------------------------------

The 1.1 top had 761 um2 of cells outside the spine, 360 um2 of them in the
gap up to 66 um from it, and its wire was 15% longer than 1.0's on a narrower
spine. The routed DEFs of both releases, with every net put in the first class
that fits (a net with a pin on a cell outside the spine, a net with a
partition pin, a net with a port, or a net of the spine alone), give the cause:

================================= ================ ================
Routed wire (um)                  1.0 (spine 40.2) 1.1 (spine 28.1)
================================= ================ ================
nets to cells outside the spine   27,171 (1,737)   66,424 (4,123)
nets to partition pins            56,131           61,878
nets to ports                     2,631            2,819
nets of the spine alone           283,266          291,699
total                             369,198          422,819
================================= ================ ================

Of the 53,621 um that 1.1 added, 39,253 um (73%) are on the nets that reach
cells outside the spine. Those cells were not pulled there by the pins: the
north edge's pins stand within the spine, and the cells in the gap were mostly
the north pair's egress FIFOs and links (``g_stream[1]`` and ``g_stream[3]``),
spread evenly out to 66 um. The spine's rows hold about 9,200 um2, and at the
placement density of 0.55 global placement spread the top's cells over every
row it could reach, the gap's and the strips' included.

Three ways to keep the cells in the spine were tried before the fourth was
kept. The scripts of the first three were not kept.

- An inclusive region over the spine and the strips' rows beside it, with
  the top's cells in its group: global placement kept every other cell out of
  the region, so the 147 um2 of buffers that timing-driven placement adds
  went to the strips' far ends and the gap (HPWL 564,088 um against 355,410
  um), and legalisation then moved cells 9.5 um on average and up to 249 um.
- A placement blockage over the gap beside the spine: 117 taps and end caps
  of the gap's rows lay under it, and the placement check failed (DPL-0004).
- The gap's rows cut to the spine in the floorplan stage: placement was as
  wanted, but the supply pins of the top lost 40 shapes of the gap's rails at
  the die's east and west edges, so the top's pins differed from 1.1's.

The placement stage now cuts the gap's rows to the spine and removes their
taps and end caps beside it, after the grid is drawn, so the rails and the
supply pins stay, and blocks the strips' rows farther than 24 um from the
spine softly, to global placement alone.

Density of the spine (run 27)
-----------------------------

``make route-trials`` at the 1.1 spine of 28.068 um, with these rules, at the
placement densities of 0.55, 0.60 (the flow's) and 0.65:

======== ============= ============ ========= ========== ========================= ==============
Density  Spine rows    Cells beside Overflow  Forecast   Setup at SS after global  Hold at FF
         (trial's      the spine                         route: core clock, and    after global
         measure)      um2                               TNS with the bounds       route
======== ============= ============ ========= ========== ========================= ==============
0.55     54.8%         438          0         0          +19.5 ps, -1,166.0 ps     -5.3 ps
0.60     55.3%         366          0         0          +37.3 ps, -355.4 ps       -3.6 ps
0.65     58.4%         173          0         0          +41.8 ps, -13.1 ps        -6.2 ps
======== ============= ============ ========= ========== ========================= ==============

Every density routes with no overflow and no forecast violation (the
tightest gcell at 118% of what detailed routing fills with ease), and a
denser spine holds more of the top's cells and shortens the budget-bound
paths that the global-route stage's repair then mends. The flow keeps 0.60:
at 0.65 hold at FF after global route needed more repair (655 ps of negative
slack in all, against 132 ps), and more of the egress logic moves into the
north end of the spine, where the top's worst VSS drop stands. The trials do
not compute IR drop, so the drop at 0.65 was not measured.

Placement bound by budgets
--------------------------

The first routed top with the spares, the new rules and a density of 0.60
met timing at both levels, but flat timing put 43 partition port timings
outside their 1.0 budgets: the north pair's ingress data (up to 688.8 ps of
650 ps) and the north pair's scan outputs in shift mode (up to 2,685.9 ps of
2,500 ps). The partition's timing views carry the time that its inside needs
(46 ps of setup at ``in_data``), not the budgets, so the top's repair had no
reason to keep these paths short:

- The station S2, which takes the ingress from S1 to the north pair, sat
  among S1's registers at y = 20 to 97 um, with its whole way to the north
  pins (y = 198 to 285 um) after it: 190 um through six ``BUFx2``, about 670 ps
  at SS flat. Each of its registers lies between two nets of two pins, which are
  as long anywhere between the pins, so placement has no reason to move it.
- The north pair's scan outputs run straight to the south edge, and the
  constraints time them in shift mode alone, where the 10 ns period leaves
  7 ns of slack. Repair drove one of them through nine small buffers
  (560 ps), where 1.1 had four (340 ps).

Holding the S2 registers half-way between their pins while the cells are
spread, and bounding the scan outputs, left four misses: ``in_token_credit``
of ``u_part1`` (633.1 of 566 ps), whose credit counter stands at the south
end of the spine, and ``out_data[69]`` of ``u_part3`` (650.9 of 566 ps). The
top's layout stages now bound every path between a top register and a
partition pin to the pin's budget less 40 ps, with the budgets read from the
partition's own constraints (1,612 pins), and flat timing passes with every
port within its budget.

Hold at FF
----------

The 1.1 top's worst hold path at FF was a shift path between registers behind
different clock gates, whose clocks arrived 32 ps apart: the chains are
stitched by location before any tree exists (DR-18). Once the tree is built,
each chain is now ordered again in stretches of 32 flops by falling clock
arrival. On the partition of 1.1 a stretch of 16 left 352 shift hops that
capture over 5 ps later than they launch and 15,507 um from flop to flop,
32 left 176 and 16,416 um, and 64 left 88 and 20,447 um, against 2,742 and
18,057 um by location. In run 26:

========= ==================================== =====================================
Level     Shift hops capturing over 5 ps late  Flop to flop distance
========= ==================================== =====================================
rld_part  2,821 by location, 176 after         18,163 um by location, 16,793 um after
rld_top   4,578 by location, 291 after         17,786 um by location, 32,023 um after
========= ==================================== =====================================

The top's chains run through bands about 6 um wide and 383 um long, so a stretch of
32 spans some 10 um of its band and the scan wires nearly double.

The repair margins took three rounds:

- The ECO stage at 14 ps: in the partition it put 579 buffers for 28
  endpoints under 14 ps, for 2 ps of hold (11.9 to 13.8 ps), and took the
  utilization from 56.7% to 57.0%, over the 56.8% allowed; at the top it put
  1,068 buffers, 948 of them on scan inputs, for 8 endpoints. The ECO repairs
  with the incremental global route, whose estimates are not extraction's.
- The repair on routed wires at 14 ps of hold with no setup margin: at the
  top it spent 55 ps of setup (61.1 to 6.4 ps) on hold and on nets into the
  partitions, and the routed top ended at +4.6 ps.
- The same repair with a setup margin of 20 ps undoes such rounds, and the ECO
  stage mends hold to 10 ps. It then met one slew miss on an S2 register's
  input, and its full design repair rebuffered some 2,000 nets into the
  partitions and lost about 80 ps of setup (+69.6 to -11.0 ps); it now sizes
  up the driver of a few slew misses instead, to at least twice its drive.

The partition keeps the 10 ps of its 1.1 margins, since its hold at FF was
within 0.1 ps of the flow's figure at sign-off and flat and it has no room for
more buffers.

Results (run 26)
----------------

Sign-off's figures, flat timing and the own checks, 1.1 from run 25:

=================================== ============================ ============================
Figure                              1.1 (run 25)                 1.2 (run 26)
=================================== ============================ ============================
setup at SS                         part +24.0, top +80.2 ps     part +29.4, top +88.6 ps
hold at FF                          part +12.0, top +7.3 ps      part +11.9, top +12.2 ps
flat setup at SS, hold at FF        +16.1 ps, +4.9 ps            +22.0 ps, +11.9 ps
port budgets, least spare           79.0 ps late, 15.7 early     188.9 ps late, 11.7 early
port registers from their mean      part 12.5, top 15.9 ps       part 19.3, top 16.7 ps
top wire length                     422,819 um                   446,507 um
top cells beside the spine          761 um2, 360 of them in gap  299 um2, none in the gap
top cells placed                    30,916                       32,114
forecast at 28.068 um               0 (run 23)                   0 (run 27)
top IR drop, VDD and VSS            1.48%, 2.06%                 1.58%, 2.17%
IR sum with the partition           1.91%, 2.49%                 2.01%, 2.60%
partition utilization, routed       56.3%                        56.71% (spares 0.35%)
SLVT share, final netlists          part 13.9%, top 8.4%         part 10.4%, top 14.5%
power on the workload (TT)          217.6 mW                     218.5 mW
=================================== ============================ ============================

The worst VSS point is at (108.5, 383.4) um, at the north edge over the spine,
as in 1.1; the top's share of 2.2% keeps 0.03 points.

Worst scan hold paths at FF in the flow's final reports:

- partition: 11.9 ps, ``g_lane[1].u_lane.entries_left[0]`` into
  ``entries_left[1]``, clocks at 101.7 and 120.6 ps; none of 5,724 scan inputs
  under 10 ps, 32 under 15 ps;
- top: 12.4 ps, ``g_stream[0].u_fifo.entry[5][128]`` into
  ``entry[5][129]``, clocks at 189.6 and 218.2 ps; none of 9,349 under 10 ps,
  23 under 15 ps (1.1: 4.9 ps, 6 under 10 ps, 291 under 15 ps).

The scan shift simulation, the four-state reset check and the SLVT count ran
on the final netlists of both levels: chains of 715 and 716 flops in the
partition and 2,337 and 2,338 at the top, every chain returned its pattern;
no control output unknown after reset at either level; SLVT 10.4% of the
partition's cells and 14.5% of the top's.

Release run (run 28)
--------------------

Run 28 is ``make release`` on a clean checkout of 91984a9 beside the locked
files, with an empty build folder; it took 104 minutes. Both levels were built
from the sources to GDS, and all 26 DEF files of both levels equal run 26's. The own checks on the final
netlists, the spare checks, the top's floorplan check, flat timing (every
port within its budget, least spare 188.9 ps late and 11.7 ps early), the pin
and view digests, the read-back of every hand-off view and the IR sum passed,
and the sign-off command gave:

.. code-block:: text

  SIGNOFF PASS rld_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rld_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  IR SUM VDD: 0.430 (rld_part) + 1.577 (rld_top) = 2.006 % of the supply, at most 3: pass
  IR SUM VSS: 0.430 (rld_part) + 2.174 (rld_top) = 2.604 % of the supply, at most 3: pass

Every sign-off figure repeated run 26's, so the README and the integration
notes, which took their figures from run 26, stand for the release. The
continuous-integration run (``.ci/run``) on a clean checkout of 91984a9 with
an empty HOME passed in 647 s, while the release run shared the machine.

Open
----

- The top's VSS drop is 2.17% of its 2.2% share at the bump model. A bump
  map with fewer bumps near the north edge must be checked against it.
- The top's wire is longer than 1.1's (see the table): the cells that stood
  outside the spine now stand in it at a higher density, the spine's nets
  grew more than the strips' and the gap's nets shrank, and the restitched
  top chains add about 14,000 um from flop to flop.
- Hold at FF is 10 to 12.4 ps at each level: the aim is met, with little to
  spare, and one more buffer on a shift path would take a later change's hold
  from the spares.
- The repair on routed wires undid every round at the top in run 26, so the
  top's hold comes from the ECO stage alone.
- The trial scripts of the first three placement attempts were not kept; their
  figures above come from their logs.
