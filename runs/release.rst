Release
=======

Runs 18 to 21 close both levels at the release bars. They add the ECO stage to
the flow, move the partition onto its own bench, read every hand-off view back,
and end with ``make release`` on a clean checkout of the release commit.

ECO stage (run 18)
------------------

The flow gained a stage ``5_3_eco`` at each level, between routing and the
final stage (``flow/rld_part/eco.tcl``, ``flow/rld_top/eco.tcl``, both
sourcing ``flow/eco.tcl``). It extracts the routed database, counts the
setup and hold endpoints at SS and FF that fall short of the repair's aim and
the broken slew, capacitance and fanout limits, and repairs only where any
is found. It then legalises the new and resized cells with every other cell
locked, destroys and reroutes the wires of each net on a changed cell, routes
them incrementally, extracts again and reports what it changed. The aim is
the constraints alone (no margin), since the routing stage already repairs
hold to 10 ps.

Run 18 ran the stage on run 17's routed databases. It found nothing at either
level and passed both on unchanged::

  STAGE eco_before: SS setup wns 16.1 tns 0.0, SS hold wns 30.4 tns 0.0, FF setup wns 152.1 tns 0.0, FF hold wns 12.1 tns 0.0
  ECO eco_before: setup 0, hold 0, slew 0, capacitance 0, fanout 0
  ECO changed nothing: no endpoint short of its aim and no broken limit is left

  STAGE eco_before: SS setup wns 30.2 tns 0.0, SS hold wns 35.3 tns 0.0, FF setup wns 205.4 tns 0.0, FF hold wns 12.9 tns 0.0
  ECO eco_before: setup 0, hold 0, slew 0, capacitance 0, fanout 0
  ECO changed nothing: no endpoint short of its aim and no broken limit is left
  PORT CLOCK eco SS: 902 registers, latency mean 314.5 min 295.0 max 320.4 ps, at most 19.5 ps from the mean

To see the repair path work, a scratch copy of the partition's script aimed
at 15 ps of hold on the same database. It found 39 endpoints under 15 ps,
added 746 hold buffers, resized 126 cells, rerouted 1,742 nets with no
routing violation, and left FF hold at +15.8 ps and SS setup at +16.1 ps. The
copy was not kept, and the flow's aim stays at the constraints.

The final report now also gives the worst ``scan_en`` paths in the flow's own
mode, where ``scan_en`` is free with its multicycle of ten periods, since both
sign-off modes hold it by case analysis. On run 17's layouts:

============ ============ ===========
Level        setup at SS  hold at FF
============ ============ ===========
``rld_part`` +7,688 ps    +35.5 ps
``rld_top``  +7,071 ps    +38.3 ps
============ ============ ===========

The shift simulation now drives ``scan_en`` by the interface's rule (ten
functional periods between a change and the next rising edge), lowers and
raises it halfway through the shift with the clock held, and asserts the rule
at every edge. Both levels' chains still return their patterns. A copy of the
check with 11 ns asked of the rule failed at the first edge, as it must.

The partition's bench at a release (run 19)
-------------------------------------------

At a release sign-off counts only each level's main bench, and the top's
bench alone catches 25 of the partition's 30 mutants. Run 19 made
``tb/rld_part_tb.sv`` the partition's main bench. With its nine runs alone it
caught 25 of 30 as well: it catches the ``st_busy`` mutant, which no port of
the top shows, but not the skim window's refetch mutant, which only the top's
single-run bound had caught. The interface now states the single-run bound at
the partition's ports, and two runs were added (``part_single`` and
``part_workload``, see the mutant record). With eleven runs the partition
bench alone reaches 26 of 30 mutants, 19 of 20 in control, and 99.6% of lines
and of branches. ``part_workload`` gives the partition's power (49.7 mW against
47.6 mW on the top's workload, since the partition has the ingress to itself).

Rebuild and sign-off (run 20)
-----------------------------

Run 20 built both levels from a clean checkout of f3da2f3, the first commit
with the ECO stage (``make route-part abstract-part route-top``, 6.6 minutes
at four threads). Every DEF equalled run 17's, and the ECO stage changed
nothing at either level. The abstract's supply pins were then cut to their M6
straps (c1b3f07), which reran the top from its floorplan: its final DEF
differs from run 17's only in the names of two hold buffers, and every stage
figure is unchanged.

Sign-off on these layouts, at 52a6f4f with the partition's new bench:

* ``signoff run --release`` on ``rld_part``: every check passed except the
  record, whose bench and power figures had moved with the new bench
  (7,075 cycles against 7,475, 49.7 mW against 47.6 mW), and whose two
  figures of the top's long-run and short-run cases are no longer measured.
  The mutant check under the release bars::

    PASS  mutants      2 of 2 items passed, 1180 s

* ``signoff run --record`` on both levels then renewed the record (24 and 55
  minutes)::

    SIGNOFF PASS rld_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rld_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's power rose from 207.4 to 215.8 mW, because each partition now counts
with its own bench's power, and its IR drop at the bump model from 1.05% and
1.58% to 1.06% VDD and 1.65% VSS. ``make own-checks handoff`` passed, with
flat timing unchanged from run 14 and every view read back::

  IR SUM VDD: 0.430 (rld_part) + 1.056 (rld_top) = 1.486 % of the supply, at most 3: pass
  IR SUM VSS: 0.430 (rld_part) + 1.650 (rld_top) = 2.080 % of the supply, at most 3: pass
  FLAT func FF hold: wns 12.1 ps, tns 0.0 ps, failing endpoints 0
  PORT TABLE 840 port rows in 2 modes, 4 placements
  FLAT PASS: met in every mode and corner, and every port within its budget in every placement
  top func SS setup on the hand-off views: 30.3 ps
  GDS rld_part: 92.124 x 178.246 um, 248 cells and 366503 shapes below it, the same in both files on all 36 layers

Hold at FF after the ECO stage: +12.0 ps in the partition and +13.1 ps at the
top (sign-off), +12.1 ps flat. Hold is positive at every corner in both modes
(partition +30.7 ps at SS and +18.9 ps at TT, top +34.3 ps and +21.3 ps).

Release run (run 21)
--------------------

Run 21 is ``make release`` on a clean checkout of 65ff471, release 1.0,
with an empty build folder. It took 86 minutes: 7 for both levels to GDS, 4
for the own checks, the hand-off views, flat timing and the read-back, 22 for
the partition's sign-off and 55 for the top's, most of it in DRC. Every DEF
equals run 20's, and the ECO stage changed nothing at either level::

  ECO eco_before: setup 0, hold 0, slew 0, capacitance 0, fanout 0
  ECO changed nothing: no endpoint short of its aim and no broken limit is left

Both levels pass under the release bars, the record check included::

  PASS  mutants      2 of 2 items passed, 1156 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rld_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  mutants      2 of 2 items passed, 2974 s
  PASS  drc          3 of 3 items passed, 3195 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rld_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  IR SUM VDD: 0.430 (rld_part) + 1.056 (rld_top) = 1.486 % of the supply, at most 3: pass
  IR SUM VSS: 0.430 (rld_part) + 1.650 (rld_top) = 2.080 % of the supply, at most 3: pass

The own checks, flat timing (all 840 port rows within budget, least spare
120.3 ps late and 17.7 ps early) and the read-back of every hand-off view
passed, and ``make release`` exited 0. The figures equal run 20's:

=============================== ================== ==================
Figure                          ``rld_part``       ``rld_top``
=============================== ================== ==================
setup, func SS                  +24.0 ps           +45.6 ps
hold, func FF                   +12.0 ps           +13.1 ps
hold at SS, TT                  +30.7, +18.9 ps    +34.3, +21.3 ps
shift setup at SS               +7.22 ns           +7.53 ns
``scan_en`` in the flow's mode  +7,688 ps, +35.5   +7,071 ps, +38.3
                                ps hold            ps hold
IR drop                         0.43%              1.06% VDD, 1.65% VSS
power at TT (estimates)         49.7 mW            215.8 mW
mutants, main bench alone       26 of 30, 19 of 20 26 of 30, 19 of 20
coverage, lines and branches    99.6%, 99.6%       99.3%, 99.1%
=============================== ================== ==================

Not run in the release: DRC outside the sampled windows (36 of 180 in the
partition, 180 of 897 at the top), LVS with a device deck, which the kit does
not have, and a proof of the 24 and 5 compare points that rest on random
simulation.

Continuous integration
----------------------

At the last landing ``.ci/run`` took 18.7 minutes, with every step in series.
The function checks need only the sources, so ``make ci`` now runs its steps
three at a time, and the sign-off command's function checks (eight threads)
run beside the partition's flow (four threads). A clean checkout of 6c48d9f
with an empty HOME passed in 11.7 minutes, with every step of the series run
(model tests, function checks of both levels, the partition's flow to global
placement with its checks and their failing-input tests, equivalence, the
floorplan check and its test, and ``signoff --early`` at both levels).
