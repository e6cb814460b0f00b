Full sign-off
=============

Runs 12 to 14 rebuilt both levels from a clean checkout of commit 827232c,
with the partition budgets set after the first flat run (the Leland-RLD plan,
section Budgets), and ran the whole sign-off at each level in both modes and
at every corner (``signoff run --record``), the project's own checks, the sum
of both levels' IR drop and flat timing. The floorplans, grids and flow
settings are those of runs 9 and 10.

Partition (run 12)
------------------

The partition's layout stages, tree and routing took the new constraints
without trouble. The flow's own figures at each stage, at SS and FF
together:

======================= ================ ======== ========= ======= ======
Stage                   SS setup WNS/TNS SS hold  FF setup  FF hold Cells
======================= ================ ======== ========= ======= ======
tree, before repair     -29.3 / -490.9   -53.5    +160.2    -42.2   30,573
after repair            +22.8 / 0        +11.6    +161.9    +5.1    32,036
global route            +10.7 / 0        +8.0     +163.8    +2.4    32,036
repair on global routes +9.9 / 0         +15.2    +147.6    +6.0    32,605
final, extracted        +16.1 / 0        +30.4    +152.1    +12.1   33,349
======================= ================ ======== ========= ======= ======

Sign-off, in the order the checks finished::

  PASS  placement    4 of 4 items passed, 299 s
  PASS  lvs          7 of 7 items passed, 347 s
  PASS  crossings    2 of 2 items passed, 353 s
  PASS  equiv        6 of 6 items passed, 398 s
  PASS  electrical   13 of 13 items passed, 506 s
  PASS  slack        36 of 36 items passed, 510 s
  PASS  rtl          7 of 7 items passed, 965 s
  PASS  exceptions   3 of 3 items passed, 997 s
  PASS  clocks       10 of 10 items passed, 997 s
  PASS  routing      6 of 6 items passed, 1131 s
  PASS  gatesim      24 of 24 items passed, 1601 s
  PASS  drc          3 of 3 items passed, 1605 s
  PASS  power        3 of 3 items passed, 1727 s
  OPEN  mutants      1 of 2 items passed, 1858 s
  PASS  ir           2 of 2 items passed, 1948 s
  SIGNOFF OPEN rld_part (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

====================== ================================================
Figure                 Run 12
====================== ================================================
setup, func SS         +24.0 ps (lane 2 patch offset to the raw stage)
hold, func FF          +12.0 ps (lane 0 phase, scan input)
shift, SS setup        +7.22 ns
port register skew     12.5 ps at SS (limit 47.2 ps)
clock slew             28.8 ps at TT (limit 60 ps)
IR drop                0.42% VDD, 0.42% VSS (share 0.8%)
power                  47.6 mW on the workload at TT, 38.8 mW of it the
                       memories (an estimate)
utilization            56.3% routed (cells 5,016 um2, memories 4,167 um2)
coverage               99.5% of lines, 99.2% of branches
mutants                24 of 30 (runs/mutants.rst), then 25 with the
                       single-run bound
====================== ================================================

The report notes what the checks left out: the DRC deck ran on 36 of the
die's 180 windows (16,366 markers lie in 11 rules that stock blocks break
too), LVS traced the GDS's metal and vias to the cells' pins without a device
deck, 24 of 18,170 compare points of the RTL comparison rest on 20,000
random cycles rather than a proof, and every figure that involves the
memories rests on their typical-only views.

Top (run 13)
------------

The top's stages, at SS and FF together, against the views of run 12:

======================= ================ ======== ========= ======= ======
Stage                   SS setup WNS/TNS SS hold  FF setup  FF hold Cells
======================= ================ ======== ========= ======= ======
tree, before repair     -126.7 / -840.6  -54.2    +168.1    -35.1   29,226
after repair            +45.5 / 0        +26.1    +213.9    +6.7    28,862
global route            +44.8 / 0        +13.2    +204.7    -4.8    28,862
repair on global routes +49.1 / 0        +26.4    +219.9    +8.1    31,047
final, extracted        +30.2 / 0        +35.3    +205.4    +12.9   33,194
======================= ================ ======== ========= ======= ======

The 902 port registers sit within 19.5 ps of their mean at SS (314.5 ps) and
12.2 ps at FF (203.0 ps), and the partitions' clock pins see 166.8 ps at SS
and 110.7 ps at FF.

The first sign-off run of the top failed one check::

  FAIL  crossings    1 of 2 items passed, 505 s
          fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[35] (asynchronous) to u_part3.scan_in[7] (core_clk).
  OPEN  levels       0 of 1 items passed, 0 s
          fail rld_part: build/signoff/rld_part/report.json says OPEN [open: listed at the block's level]
  SIGNOFF FAIL rld_top (not signed off): 27 passed; failed: crossings; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The setup check of ``scan_in`` is false in functional mode since run 12, so
sign-off takes the port as asynchronous there, and it reaches the
partitions' scan inputs. In functional mode ``scan_en`` is 0 and every scan
flop takes its data input, so the crossing carries nothing. It is listed as
a static crossing in functional mode with that reason, which sign-off prints
as not verified. Every other check passed: setup +45.6 ps and hold +13.1 ps
over both modes and every corner, IR drop 1.05% on VDD and 1.58% on VSS fed
at the bump model (share 2.2%), power 207.4 mW (an estimate, 190 mW of it
the partitions' own runs), DRC, LVS, gatesim, equivalence and the RTL
comparison.

Sign-off again (runs 15 and 16)
-------------------------------

The partition's mutant score stayed at 24 of 30 in run 12. A survivor that
removes three of the terms of ``st_busy`` changes nothing at the top's ports,
because the spine's credit counters keep ``stat_busy`` high, but it is
visible at the partition's own ports. The interface now states when
``st_busy`` is high (the Leland-RLD interface, section Partition ports), and
a bench of the partition alone (``tb/rld_part_tb.sv``, nine runs), which plays
the spine's credit protocol and checks every egress item and ``st_busy`` in
every cycle, is listed in the partition's configuration as a second bench.
With it and the single-run bound of the ``fill`` run, run 15 signed off the
partition on run 12's layout::

  PASS  coverage     3 of 3 items passed, 947 s
  PASS  mutants      2 of 2 items passed, 1667 s
  SIGNOFF PASS rld_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off counts a second bench except at a release, where the top's bench
alone holds the partition at 25 of 30. The release bars were not run.

A second run of the top, with the crossing listed, passed crossings and every
other check, with levels open while the partition was open::

  PASS  crossings    3 of 3 items passed, 361 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN rld_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Run 16 then signed off the top on run 13's layout, the partition's verdict
now PASS::

  PASS  crossings    3 of 3 items passed, 201 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rld_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Runs 15 and 16 recorded their figures in ``runs/signoff.csv`` for the record
check of later runs.

One command (run 17)
--------------------

Run 17 is ``make signoff`` on a clean checkout of commit c5a088c, from
synthesis to the hand-off views, at four threads. Both levels' routed DEFs
are identical to those of runs 12 and 13, every sign-off figure lies within
the record of runs 15 and 16, and every script passed::

  SIGNOFF PASS rld_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rld_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ingress bound met: every ingress bit reaches the banks' write pins of each partition through at most 4 registers
  one-cycle lane request met: every lane request flop drives the bank address and enable pins with no register between
  scan shift passed: every chain of rld_top returned its pattern after its length
  four-state reset check passed: no control output of rld_top is unknown after reset
  build/flow/rld_part/6_final.def: floorplan checks pass
  IR SUM VDD: 0.422 (rld_part) + 1.047 (rld_top) = 1.469 % of the supply, at most 3: pass
  IR SUM VSS: 0.419 (rld_part) + 1.582 (rld_top) = 2.001 % of the supply, at most 3: pass
  PORT TABLE 840 port rows in 2 modes, 4 placements
  PORT TABLE least spare budget: 120.3 ps late, 17.7 ps early
  FLAT PASS: met in every mode and corner, and every port within its budget in every placement

The whole run took 79 minutes. The release bars (``--release``) were not
run.
