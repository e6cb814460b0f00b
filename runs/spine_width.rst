Spine width
===========

The plan sized the top's spine from its cell area at about 20 um. The top's
placed cells cover about 5,500 um2 with taps, which a spine of about 26 um
holds by area alone. Global routing of trial placements
(runs 3 and 4) overflowed along the spine. These trials ran a scratch script
outside the flow, which was not kept, so their figures cannot be rebuilt from
the repository. Global routing is not yet a stage of the flow.

=========== ====================
Spine (um)  Overflow (tracks)
=========== ====================
26          40,800
32          4,700
40          0
=========== ====================

The cause is the data flow rather than the cell area. The 256-bit ingress runs
north from the south edge to both pairs, and the four 128-bit returns run
north to the packers at the north edge, so the spine carries about 800
signals along its length beside the top's own logic, and every partition pin
lands on its edges. The spine was widened to 40 um, and the die became
224.4 x 395.6 um. The top is the level most over its cell estimate (21,353
against 15,000), mostly flops of the egress FIFOs, the packers and the
ingress stations, so its area, not only its wiring, needs the width.

Release 1.1 repeated the trials as stages of the flow, with the figures
rebuilt from the repository (record: area of the top, runs 22 and 23). The
flow's global route did not overflow at any width from 40.164 um down to
24.036 um; the router's forecast of detailed routing traced the crowding of
a narrower spine to the edge pins that escaped over the partitions through
the strips. With the edge pin rows kept within the spine the top routes at
28.068 um, and the die is 212.328 x 383.67 um.
