Partition route
===============

Run 7 took the partition of run 5 through the clock tree, repair at both
corners, global and detailed routing, a hold repair on the extracted wires,
fill and GDS. Slack is in ps, from the flow's estimate up to the final stage
and on extracted parasitics at the final stage.

=========================== ================ ======= ======== ======= ======= =====
Stage                       SS setup WNS/TNS SS hold FF setup FF hold Cells   Util.
=========================== ================ ======= ======== ======= ======= =====
detailed placement (run 5)  -10.5 / -14.4    -       -        -       29,930  52.7%
after tree, budgets re-read -26.8 / -323.9   -32.3   +190.1   -22.5   30,635  53%
after repair                +22.2 / 0        +16.5   +218.7   +5.3    31,901  54%
global route                +11.5 / 0        +15.4   +224.9   +4.5    31,901  54%
repair on global routes     +11.5 / 0        +17.8   +220.8   +5.8    32,465  54%
final, extracted            +18.8 / 0        +25.2   +223.9   +11.7   33,205  54%
=========================== ================ ======= ======== ======= ======= =====

The tree has 705 buffers for 5,678 sinks, with 174 to 186 ps of latency and
12 ps of skew. The memories' clock pins sit behind their gates on the
register tree and arrive with the registers. The hold repairs added about
2,600 buffers in all. Global routing overflowed 2,960 tracks in its first
pass and none after its extra iterations, at 20% of the tracks used.

Sign-off's slack, electrical and clocks checks passed on this layout: setup
25.2 ps at SS, hold 11.2 ps at FF, port register skew 4.7 ps against 47 ps,
clock slew 29.7 ps against 60 ps. The routing check failed with three M4
spacing markers the detailed router could not clear::

  fail rules/Metal_Spacing/M4: 3 ... _06049_ and inst:u_bank_xbar.g_bank[0].u_bank.u_macro at 16.708 50.136 um,
  _06113_ and inst:u_bank_xbar.g_bank[1].u_bank.u_macro at 16.708 92.136 um,
  _06177_ and inst:u_bank_xbar.g_bank[2].u_bank.u_macro at 16.708 134.136 um

Each bank's lowest pin lies 0.048 um above its own edge. With the banks
abutted it stood 0.048 um from the obstruction of the bank below, where M4
needs 0.072 um from wide metal, and both shapes are fixed. A gap of one pitch
(0.048 um) makes the two obstructions fail the same rule against each other,
so the banks now stand two pitches (0.096 um) apart. A trial of the whole
chain with that gap routed with no marker. Run 8 rebuilds the partition with
the gap from a clean checkout.

Run 8 built the partition with the gap from a clean checkout of commit
1ffa959 (``make route-part``, 2 minutes 39 seconds at four threads) and ran
the whole sign-off on it. The router left no marker, and every check that
applies passed except two:

========== ===========================================================
Check      Result
========== ===========================================================
slack      setup +27.5 ps at SS, hold +11.1 ps at FF, shift setup +7.71 ns
clocks     latency 191 ps at SS, skew 26.6 ps, port registers 12.4 ps
           from their mean, clock slew 29.0 ps
ir         0.42% on each rail, against 0.8% (estimate: typical-only
           macro views)
power      47.6 mW on the workload, 38.8 mW of it in the macros
routing    no violation; drc and lvs clean
gatesim    all twelve runs on the synthesized and the final netlist
coverage   99.5% of lines, 99.2% of branches
mutants    open: 24 of 30 over all modules against 26
record     failed: no ``runs/signoff.csv`` existed yet
========== ===========================================================

The routed utilization is 54.4% (5,003 um2 of cells and 4,167 um2 of macros
in 16,964 um2), two points under the target of 56%.

Run 9 shrank the core to 660 rows, 92.1 x 178.2 um, from run 8's figures,
and repeated the clean build and the whole sign-off at commit 934d8f8 with
``--record``, which wrote ``runs/signoff.csv``. The routed utilization is
56.3%, the router left no marker, and every check that applies passed but
the mutant score, which stays open:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 52 s
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    6 of 6 items passed, 68 s
  PASS  design       14 of 14 items passed, 86 s
  PASS  parasitics   3 of 3 items passed, 251 s
  PASS  electrical   13 of 13 items passed, 252 s
  PASS  slack        36 of 36 items passed, 255 s
  PASS  corners      11 of 11 items passed, 258 s
  PASS  lvs          7 of 7 items passed, 298 s
  PASS  bench        15 of 15 items passed, 304 s
  PASS  crossings    2 of 2 items passed, 355 s
  PASS  equiv        6 of 6 items passed, 527 s
  PASS  routing      6 of 6 items passed, 600 s
  PASS  grid         7 of 7 items passed, 643 s
  PASS  coverage     3 of 3 items passed, 694 s
  PASS  gatesim      24 of 24 items passed, 1056 s
  PASS  macros       15 of 15 items passed, 1064 s
  PASS  drc          3 of 3 items passed, 1091 s
  PASS  rtl          7 of 7 items passed, 1094 s
  PASS  exceptions   3 of 3 items passed, 1137 s
  PASS  clocks       10 of 10 items passed, 1138 s
  PASS  constrained  19 of 19 items passed, 1138 s
  PASS  sdc          20 of 20 items passed, 1139 s
  PASS  power        3 of 3 items passed, 1183 s
  OPEN  mutants      1 of 2 items passed, 1233 s
  PASS  ir           2 of 2 items passed, 1395 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rld_part (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, le

=============== ========= =========
Figure          Run 8     Run 9
=============== ========= =========
core (um)       92.1 x    92.1 x
                184.1     178.2
utilization     54.4%     56.3%
setup, SS (ps)  +27.5     +28.7
hold, SS (ps)   +26.4     +29.1
hold, FF (ps)   +11.1     +7.1
port skew (ps)  12.4      10.1
IR drop         0.42%     0.42%
power (mW)      47.6      47.7
=============== ========= =========

Hold at FF is the thinnest margin. Flat timing at the top, where a
partition's hold was 4 to 6 ps worse than alone on this kit, has not been
run yet.
