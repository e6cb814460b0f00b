Top route
=========

Run 10 built both levels from a clean checkout of commit f2674b0: the
partition as in run 9, its LEF and Liberty views from the routed database
(tree built, wires extracted, one corner a session), and the top from
synthesis through placement, clock tree, repair at SS and FF, routing on M2
to M7, fill and the GDS merge with the routed partition under each instance.

A first trial of the top's tree used views of the placed partition, which
gave the partition's clock pin 2.26 pF and no internal latency: the tree came
out 94 levels deep with 1.0 to 2.3 ns of latency and 2.1 ns of slew, though
the port registers still sat within 16 ps of each other. With the routed
views the pin is 1.2 fF and the tree is balanced against the partitions'
internal latency.

======================== ================ ======= ======== ======= ======
Stage                    SS setup WNS/TNS SS hold FF setup FF hold Cells
======================== ================ ======= ======== ======= ======
tree, before repair      -68.9 / -175.2   -48.9   +207.2   -37.4   28,875
after repair             +44.7 / 0        +26.3   +224.9   +5.6    28,153
global route             +53.3 / 0        +20.3   +242.8   -1.8    28,153
repair on global routes  +53.9 / 0        +30.7   +248.1   +8.6    29,684
final, extracted         +20.3 / 0        +38.1   +249.1   +15.2   31,717
======================== ================ ======= ======== ======= ======

Global routing left 4 tracks of overflow on 2 gcell edges, which the
detailed router resolved: the final layout has no router marker. The die is
224.4 x 383.7 um.

The tree runs from the south port to a buffer near the die centre and splits
into south and north branches. The 902 port registers at the two edges sit
within 12.4 ps of their mean at SS (mean 273.8 ps, south half 276.1, north
half 272.6) and 12.1 ps at FF, against the limit of 30 ps (review item
R-11). The four partition clock pins see 146 ps at SS and 95 ps at FF.

Sign-off's layout and timing checks ran on run 10, with the partitions timed
by their routed views, with placement, routing, grid, macros, electrical,
slack and levels selected::

  PASS  placement    4 of 4 items passed, 248 s
  PASS  electrical   13 of 13 items passed, 265 s
  PASS  slack        36 of 36 items passed, 266 s
  PASS  grid         7 of 7 items passed, 353 s
  PASS  macros       7 of 7 items passed, 378 s
  PASS  routing      6 of 6 items passed, 558 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF PARTIAL rld_top (not signed off): 6 passed; open: levels; not run: lock, design, bench, coverage, muta

Setup slack is +18.6 ps at SS and hold +14.7 ps at FF, in both modes and at
every corner. The levels check stays open because the partition's own verdict
is open (its mutant score).

In the trial with the scratch views, 7,080 of the top's cells were hold
buffers, 3,164 of them on scan inputs, because the top's chains are stitched
by location and not in tree order; run 10 was not counted.

A second selection on the same layout passed parasitics, corners, power, lvs,
ir, clocks, sdc, constrained, exceptions and drc. The top's static drop is 0.75% on VDD and 1.04% on VSS against its
share of 2.2%, but the configuration gives sign-off no bump positions, so
the grid is fed over all its top straps, which the sign-off notes call
optimistic; the bump model of the plan (40 um pitch, 16 um pads) is not yet
configured. Added to the partition's 0.42%, the rails come to 1.17% and 1.46%
of the 3% limit, an estimate on both counts.

Flat timing across both levels and the top's equivalence, gate simulation,
crossings checks have not run; see the README for what
was run.
