Area of the top (release 1.1)
=============================

Release 1.0 spends 24% of the top's die outside the partitions: a spine of
40.164 um between the partition columns, strips of 8.64 um (south) and
8.862 um (north) and a gap of 9.768 um between the pairs. Release 1.1 keeps
the partition, the top's RTL, the benches, the corners, the orientations and
the pin order on the partitions' spine edge, and recovers the area from the
spine. The aim of at most 81,500 um2 at the 1.0 height needs a spine of at
most 28.068 um on the partitions' 0.192 um grid (die 212.328 x 383.67 um,
81,463.9 um2). The spine width here is the distance between the partition
columns; the plan's 32.04 um is off the grid, and the trials take 32.1 um,
the nearest width on it.

Trials as stages of the flow
----------------------------

``make route-trials`` runs the top's own stages (floorplan, grid, pins, scan
swap, global placement, stitching, repair, detailed placement, clock tree)
with the spine width set (``SPINE_WIDTH``), each trial in a folder of its
own against the routed partition's views, and ends in a global route that
keeps any overflow, followed by the router's forecast of detailed routing on
a copy of that route (``flow/rld_top/trial_route.tcl``).
``scripts/route_trial.py`` reports each trial: overflow by layer (the
router's table) and by region (its congestion report), the forecast's
violations by region, the density of the spine's rows, setup at SS after
global route (before the repair that the flow's own global-route stage
makes), and the track budget below. ``scripts/congestion_map.py`` draws a
trial's ends.

The regions are the spine's north and south ends (the spine's width and 15 um
past each pair), its two edges (3 um from each column, where the partitions'
1,684 pins land), its middle, the north and south strips and the gap, each
west and east of the spine, and gcells over a partition. Every trial has the
top's M7 blocked over the partitions (review item DR-12), so that no trial
counts on tracks that the top may not use.

Round 0: the 1.0 pin rows (run 22)
----------------------------------

Run 22 is ``make route-trials`` on a clean checkout of d83adac, the 1.0 flow
with the spine width as a variable and M7 blocked over the partitions, at the
plan's three widths and two narrower ones.

========= =========== ========= ========================= ============ ======= ==========
Spine um  Die um      Die um2   Overflow (tracks)         Forecast     Spine   Setup SS
                                                          violations   density after GR
========= =========== ========= ========================= ============ ======= ==========
40.164    224.424     86,104.8  0                         0            37.7%   +16.9 ps
32.1      216.378     83,017.7  0                         0            44.8%   +20.0 ps
28.068    212.328     81,463.9  0                         1,307        49.4%   +9.9 ps
24.036    208.332     79,930.7  0                         2,095        52.8%   +2.1 ps
20.004    204.282     78,376.9  767: M2 263, M4 268,      68,788       56.6%   -56.2 ps
                                M6 234, M3 2
========= =========== ========= ========================= ============ ======= ==========

The die is 383.67 um high in every trial. The forecast is the router's
estimate of the violations that a first detailed routing would leave; where
it expects the design to route and names no count, the table gives 0.

The flow's global route does not overflow down to 24.036 um. The early
figures in the spine width record (40,800 tracks at 26 um, 4,700 at 32 um)
came from a script outside the flow that was not kept, and are not repeated
by the flow: its routability-driven placement and repair route a spine of
24 um with no overflow. What the trials do show is where detailed routing
will struggle as the spine narrows, and where the route overflows first:

- At 28.068 um the forecast places 486 of its 1,307 violations in the north
  strip west of the spine, 97 east of it, 434 spread thinly over the spine's
  middle (a few a gcell, at 49% density), 94 on the spine edges and the rest
  in the gap, the ends and the south strip. The tightest place, 127% of what
  detailed routing fills with ease, is at (75.2, 380.8) um, in the north
  strip above the north-west partition, under the north edge's pins.
- At 20.004 um all 767 tracks of overflow are horizontal, in the strips: 313
  in the north strip west, 287 in the north strip east, 116 in the south
  strip west and 51 in gcells along the partitions' edges.

The cause is the edge pin rows. The 1.0 rows put a pin on every 0.192 um of
the edge, alternating M5 and M7, so the 594 north pins span 114 um and the
293 ingress pins 56 um west of the clock. Only the part of each row that lies
over the spine reaches the spine directly; every pin over a partition escapes
horizontally through its strip to the spine. As the spine narrows, more pins
escape (192 and 193 a side of the north strip at 40.164 um, 224 and 225 at
28.068 um, 245 at 20.004 um, and 191 to 243 in the south strip west), against
309 horizontal tracks on M4 and M6 in the north strip after the straps.

Track budget of the strips and the gap (DR-13)
----------------------------------------------

Each strip and each side of the gap is crossed at the spine's edges by
horizontal wires: the escapes of edge pins that lie over a partition, and the
connections of the top's cells that placement put in the strip or the gap.
Neither the strips nor the gap carry any wire between the spine and a
partition, since no partition has a pin off its spine edge, and nothing of
the top is routed over a partition. The budget is the number of M4 and M6
tracks in the channel's height that no supply strap (with two pitches each
side) covers at the spine's edge; M2, which also carries the rails and the
cells' pins, is reported apart. Use is the global route's wires across the
same cut, one per net, layer and gcell row.

================= ======== ========= ========= =========================== ===========================
Channel side      Height   M4+M6     M2        Round 0 at 28.068 um:       Round 1 at 28.068 um:
                  um       tracks    tracks    escapes, M4+M6 used, M2     escapes, M4+M6 used, M2
================= ======== ========= ========= =========================== ===========================
north strip west  8.862    309       229       224, 220, 113               66, 169, 73
north strip east  8.862    309       229       225, 189, 89                66, 176, 71
gap west          9.768    330       252       0, 131, 69                  0, 134, 49
gap east          9.768    330       252       0, 144, 77                  0, 129, 55
south strip west  8.64     287       223       222, 180, 89                68, 129, 51
south strip east  8.64     287       223       5, 3, 1                     0, 0, 0
================= ======== ========= ========= =========================== ===========================

At 40.164 um in round 0 the north strip carried 122 and 111 of its 309
tracks, the gap 111 and 110 of 330 and the south strip west 176 of 287. An
escape whose pin's register was placed in the strip beyond the cut crosses
it on that register's other side, so use and escapes differ by the cells in
the strip. The gap's use is the top's cells that placement spread into it
(about 390 um2 at 28.068 um, against none needed there).

Round 1: edge pin rows within the spine (run 23)
-------------------------------------------------

Fix at the cause: the south and north rows take every second free track of
M5 and of M7 (``edge_pin_stride`` in ``flow/rld_top/setup.tcl``; free means
two pitches clear of a strap), both layers merged in order along the edge,
so that pins stand 0.096 um apart on M5 and 0.128 um on M7. The north row is
centred on the clock, the ingress ends half a micron west of it and reset,
ready and scan start half a micron east of it, as in 1.0. At 28.068 um the
north row spans 87.6 to 124.7 um and the ingress 87.4 to 105.6 um, against a
spine from 92.124 to 120.192 um, so 66 and 66 north pins and 68 ingress pins
still escape over the partitions instead of 224, 225 and 222. The order of
the pins along each edge is that of 1.0; only their positions changed (see
the Leland-RLD integration notes, section Pins and budgets).

The first route of the new floorplan then showed a second cause, in the
supply grid: the top's M6 straps end on the last M5 strap that they cross,
and with the M5 straps at 1.0's offset one ended 0.14 um short of the east
column, beside the partitions' M6 pins. Detailed routing left 82 spacing
faults on M6 there (metal spacing, end-of-line and corner spacing, all at
x = 120.052 um). The M5 straps are now centred on the spine
(``flow/rld_top/power.tcl``), and the M6 straps end 3.1 um clear of both
columns. The same route showed 144 spacing markers on M7 between the supply
straps and the obstructions over the partitions, which the router set aside
as markers against blockages rather than count them; since sign-off's
routing check runs the router's checker afresh and allows no marker, the
obstructions now keep 0.1 um from the straps, over M7's 0.072 um spacing to
a wide shape; no wire fits between a strap and an obstruction. Run 22 ran
with the earlier form, one obstruction over each whole partition.

Run 23 is ``make route-trials`` on a clean checkout of 4394f11, which holds
both fixes, with a trial of one-track rows beside it.

========= ========================= ============ ======= ==========
Spine um  Overflow (tracks)         Forecast     Spine   Setup SS
                                    violations   density after GR
========= ========================= ============ ======= ==========
40.164    0                         0            38.2%   +21.5 ps
32.1      0                         0            46.3%   +22.7 ps
28.068    0                         0            50.0%   -3.5 ps
24.036    0                         1,497        53.5%   -12.1 ps
20.004    2,229: M2 699, M4 691,      63,010       56.0%   -51.2 ps
          M6 733, M3 46, M7 31,
          M5 29
========= ========================= ============ ======= ==========

The trial of one-track rows (every free track of both layers, 594 north pins
within 18.6 um and no escape at all) also routes at 28.068 um with no
overflow and no forecast violation, with setup of +32.0 ps at SS after
global route and 52.9% spine density. The flow keeps every second track: it
routes as cleanly, and leaves a free track beside each pin for its via down
and for the wire that meets it from outside the block.

At 28.068 um the forecast finds no violation and the tightest place asks for
120% of what detailed routing fills with ease on 1% of the die; setup after
global route, before the flow's repair on the global routes, is -3.5 ps at
SS, which that repair and the ECO stage take to +67.4 ps (run 24). The aim
was reached on the first fix, so no further attempt was needed, and no
narrower spine was taken: at 24.036 um the forecast still finds 1,497
violations (469 in the spine's middle, 659 in the strips), and at 20.004 um the spine's rows
are full and the top's cells spill into the strips, which overflow.

At 20.004 um the route overflows by 2,229 tracks, 1,437 of them in the south
strip west and 684 in gcells over the partitions' edges, all but 106
horizontal. With 56% of the spine's rows used, placement moved about
2,100 um2 of the top's cells into the strips and the gap, and the ingress
escapes and those cells share the south strip. This is the worst trial; its
map follows.

.. image:: ../doc/images/trial_spine_20.004_south.png
   :alt: congestion map of the south end of the 20.004 um trial

The south end of the worst trial, 20.004 um in run 23, drawn by
``make build/flow/rld_top_trials/spine_20.004/congestion_south.png``: the
partitions grey, the top's cells blue, the edge pins black at the bottom,
gcells over capacity red (darker for more tracks over) and the forecast's
crowded places outlined in orange.

.. image:: ../doc/images/trial_spine_28.068_round0_north.png
   :alt: congestion map of the north end of the 28.068 um trial with the 1.0 pin rows

.. image:: ../doc/images/trial_spine_28.068_north.png
   :alt: congestion map of the north end of the 28.068 um trial with the pin rows within the spine

The north end at 28.068 um, with the 1.0 rows (run 22) and with the rows
within the spine (run 23): the north pins, black along the top edge, no
longer reach over the partitions, and the forecast's crowded places in the
north strip are gone.

Route of the 1.1 top (run 24)
-----------------------------

Run 24 is the build of commit 4394f11 from the sources in one build folder:
``make route-part abstract-part route-top``, ``make own-checks``,
``make handoff``, then ``signoff`` on the top with ``--record``, the
partition's sign-off, and the top's power, IR and levels checks again with
``--record`` once the partition's run was in the folder (the top's power
counts each partition at its own run's figure, so the first top run, without
it, gave 18.6 mW and an IR drop without the partitions' current).

The top routed at a spine of 28.068 um with no overflow at global route, and
detailed routing ended with no violation (2,778 after the first pass, 845,
431, then none). The ECO stage found nothing to repair.

======================== ================ ======= ======== ======= ======
Stage                    SS setup WNS/TNS SS hold FF setup FF hold Cells
======================== ================ ======= ======== ======= ======
tree, before repair      -63.8 / -2,171.5 -49.6   +180.8   -35.3   29,678
after repair             +54.8 / 0        +16.7   +205.8   +5.7    29,016
global route             -3.5 / -6.4      +17.1   +187.9   -23.1   29,016
repair on global routes  +44.6 / 0        +23.4   +215.3   +10.0   30,916
final, extracted         +67.4 / 0        +17.9   +223.9   +4.9    30,916
======================== ================ ======= ======== ======= ======

The 901 port registers sit within 16.8 ps of their mean at SS (mean
309.9 ps, south half 308.4, north half 310.7) and 10.5 ps at FF. The four
partition clock pins see 164.8 to 165.3 ps at SS.

The own checks pass, the top's new floorplan check among them::

  die 212.328 x 383.670 um, 81463.9 um2
  spine 28.068 um; south strip 8.640 um, gap between the pairs 9.768 um, north strip 8.862 um
  ports: 369 on the south edge, 594 on the north edge
  routed signal nets 31883; nets with wires over a partition 0
  build/flow/rld_top/6_final.def: top floorplan checks pass

On the routed 1.0 top (commit 65ff471, built to detailed routing) the same
check fails, on the net that the plan's review named::

  routed signal nets 34161; nets with wires over a partition 1
  FAIL net _11431_ has 2 shapes over u_part0 on M7 (longest 9.632 um)

The partition's ten hand-off views equal the digests of a build of 65ff471
(``runs/partition_views_1.0.sha256``), checked by ``make handoff``::

  rld_part.gds: OK
  rld_part.lef: OK
  rld_part_SS.lib: OK
  rld_part_TT.lib: OK
  rld_part_FF.lib: OK
  rld_part.v: OK
  rld_part.spef: OK
  rld_part_pins.csv: OK
  rld_part_func.sdc: OK
  rld_part_shift.sdc: OK

The partition's routed DEF, netlist and abstract built on the clean
checkouts of runs 22 and 23 also equal 1.0's byte for byte.

Flat timing passes with every partition port within its 1.0 budget::

  FLAT func SS setup: wns 16.1 ps, tns 0.0 ps, failing endpoints 0
  FLAT func FF hold: wns 4.9 ps, tns 0.0 ps, failing endpoints 0
  PORT TABLE 840 port rows in 2 modes, 4 placements
  PORT TABLE least spare budget: 79.0 ps late, 15.7 ps early
  FLAT PASS: met in every mode and corner, and every port within its budget in every placement

The top's sign-off (excerpt)::

  PASS  slack        36 of 36 items passed, 524 s
  PASS  routing      6 of 6 items passed, 706 s
  PASS  drc          3 of 3 items passed, 2723 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2604 s
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL rld_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed there because the partition had not yet had its own run
in this build folder. The partition's sign-off then passed, with the figures
of 1.0 (the record check compared them with the 1.0 row)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rld_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top's power, IR and levels checks, run again with ``--record``::

  PASS  power        3 of 3 items passed, 299 s
        note: each rld_part counts with the 49.74 mW of its own run
  PASS  ir           2 of 2 items passed, 468 s
  PASS  levels       1 of 1 items passed, 0 s

Setup is +80.2 ps at SS and hold +7.3 ps at FF (+13.8 ps at TT, +22.1 ps at
SS), in both modes; the worst hold is a scan path between two of the top's
registers, whose clocks arrive 32 ps apart. Hold at FF is thinner than 1.0's
13.1 ps: the flow repairs hold on the global routes with a 5 ps margin
(+10.0 ps there), and detailed routing took 5 ps of it back, while the ECO
stage aims at the constraints alone. The die goal of at most 81,500 um2 is
met at 81,463.9 um2, with the locked goal of at most 86,110 um2.

The block draws 217.6 mW on the workload at the typical corner (215.8 mW in
1.0). The top's static drop at the bump model is 1.48% on VDD and 2.06% on
VSS (1.06% and 1.65% in 1.0), within its share of 2.2%; with the
partition's 0.43% the sums are 1.91% and 2.49%, within 3%. The worst point
lies at the north edge over the spine, at (108.7, 382.9) um, where the
egress logic draws its current into a spine 12 um narrower than in 1.0, with
fewer of the top's straps over it and the last row of VSS bumps 27 um to
the south. Both are estimates, since the memories' power rests on their
typical-only views.

``runs/signoff.csv`` holds the top's figures of run 24: die and core area
81,463.9 um2, cell area 5,846.9 um2, wire length 422,819 um, setup
+80.2 ps, hold +7.3 ps and power 217.6 mW. The partition's row is unchanged.
The top's wire is 15% longer than 1.0's 369,198 um although the spine is
narrower; placement put about 850 um2 of the top's cells in the strips and
the gap, against 350 um2 at 40.164 um, but the cause of the longer wire was
not traced further.

Release run (run 25)
--------------------

Run 25 is ``make release`` on a clean checkout of 86220db, release 1.1,
beside the locked files and with an empty build folder. It took 80 minutes
and ended with exit 0. Both levels were built from the sources to GDS, the
ECO stage found nothing to repair at either level, every DEF equals run 24's,
and the merged top GDS differs from run 24's only in the dates that the merge
writes into its 282 library and cell headers. The own checks pass, the top's
floorplan check among them::

  spine 28.068 um; south strip 8.640 um, gap between the pairs 9.768 um, north strip 8.862 um
  routed signal nets 31883; nets with wires over a partition 0
  build/flow/rld_top/6_final.def: top floorplan checks pass

The partition's ten hand-off views equal 1.0's digests, flat timing passes
with every port within its 1.0 budget, and every view was read back::

  PORT TABLE least spare budget: 79.0 ps late, 15.7 ps early
  FLAT PASS: met in every mode and corner, and every port within its budget in every placement

Both levels pass under the release bars, the lock and record checks
included::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rld_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 578 s
  PASS  mutants      2 of 2 items passed, 2497 s
  PASS  drc          3 of 3 items passed, 2950 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rld_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  IR SUM VDD: 0.430 (rld_part) + 1.480 (rld_top) = 1.909 % of the supply, at most 3: pass
  IR SUM VSS: 0.430 (rld_part) + 2.061 (rld_top) = 2.491 % of the supply, at most 3: pass

Every figure of run 25 equals run 24's: the top's die 81,463.9 um2 (goals
at most 81,500 and 86,110 um2), setup +80.2 ps at SS, hold +7.3 ps at FF,
+13.8 ps at TT and +22.1 ps at SS, shift setup +7.46 ns, power 217.6 mW,
IR 1.48% and 2.06%, coverage 99.3% and 99.1%, 26 of 30 mutants and 19 of 20
in control; the partition's are those of 1.0.

