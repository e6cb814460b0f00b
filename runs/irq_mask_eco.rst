Interrupt mask by a metal-only ECO of the top (release 1.3)
===========================================================

Release 1.3 adds ``irq_mask``, configuration bit 5, to release 1.2's routed
top in metal alone. The frozen design (``rtl/``, ``model/``, ``tb/``, the 1.2
cases, the constraints, the flow and the two levels' sign-off configurations)
is unchanged, so make rebuilds 1.2's databases, and the change is a set of
patches and scripts in ``eco/irq_mask/``. Runs 29 and 30 are the ECO of
commit f38cc12 on a copy of run 28's build folder (release 1.2, 91984a9),
each followed by the sign-off of ``rld_top_irq_mask``. Run 30 is the one with
the corrected frozen table, renewed with ``--record``.

Start
-----

Run 28's final top gives the digests in ``runs/top_1.2.sha256``
(``make start-digests``): the DEF by its bytes, and the merged GDS without the
dates of its library and cell headers, the only bytes in which two builds of
it differ (run 26's and run 28's GDS have different sha256 and the same
digest). The ECO's first stage depends on ``start.txt``, which is written only
when the rebuilt start matches. ``make test-check-start`` showed the
comparison refusing a DEF with one instance moved by a site and a GDS with one
polygon moved by one unit, and accepting a GDS whose header dates came from
another run.

The patch
---------

The RTL patch adds ``irq_mask[s]``, loaded from bit 5 of ``config_value[s]``
on ``config_event[s]``, the edge of the enables and clears, and ANDs each
stream's pending interrupts with its inverted mask before the OR into ``irq``.
The patched RTL resynthesizes to 21,399 cells (21,352 in 1.2) with nine new
or changed registers: ``config_value[s][5]`` and ``irq_mask[s]`` for each
stream, and ``irq``.

``scripts/eco_derive.py cut`` walks the cones of those registers in the
resynthesized netlist and names, for each net, the nets of the 1.2 netlist
with the same function or its complement on 2,048 random register states and
inputs. Its findings decided the patch:

- The apply strobe of each stream is the enable of its configuration clock
  gate (``_22854_/Y``, ``_22830_/Y``, ``_22799_/Y``, ``_22747_/Y``), and no
  1.2 net carries its complement.
- Bit 5 of the head item has no net in 1.2: synthesis merged it with the
  packer's offset into the build registers' data. Its parts exist: the two
  halves of the queue's read multiplexer (the ``OA332`` and ``OA331`` outputs
  that feed the packer), the queue's empty flag and its complement, and the
  link stage's bit in true polarity. The head bit is rebuilt as
  ``E ? DS : ~(P1 & P2)``.
- ``config_event | rst`` and ``~config_event | rst`` exist for each stream,
  made by 1.2 for the enables, so the mask register takes a single ``OAI22``.
- No net carries a stream's ``done | error``, so ``irq`` is rebuilt from the
  eight interrupt flops and the four masks, and 1.2's ``irq`` cone is left
  without a load.

The status registers did not stand where the plan expected them. The plan
put them at the north end, beside spare groups 26 and 27, but placement put
``u_status`` at y 117 to 152 um in the spine, between the south pair's egress
queues and the packers, 230 um from those groups. The patch therefore takes
its flops from groups 6 to 9 and its gates from groups 5 to 10, each within
about 35 um of its taps:

===== ========== ================================================================
Group y (um)     Taken
===== ========== ================================================================
5     87.7       stream 0 queue term (AOI21), stream 2 head bit (NAND2, OAI22)
6     103.7      stream 0 head bit (AOI21), stream 2 flops and their gates
7     119.9      stream 3 queue term (AOI21), stream 3 flops and their gates
8     135.8      stream 1 queue term (AOI21), stream 0 flops and their gates
9     151.7      stream 1 head bit (AOI21), stream 1 flops and their gates, final NOR2
10    167.7      stream 3 head bit (AOI21), the OR of the four streams (NAND2,
                 OAI21, NOR2)
===== ========== ================================================================

A stream's flops and gates are the bit 5 hold flop with its multiplexer (an
INV on the apply strobe and an AOI22, since the spare flop has no clock
gate), the mask flop with its OAI22, and a NAND2 and an OAI21 with one input
left on its low tie (a NAND2) for ``~((done | error) & ~mask)``. The spare
flops have QN alone and hold the true value, as the design's other registers
do. Their QN net already feeds the next flop of the scan chain, so it is
tapped and the flops stay in their chains. In all, the patch takes 8 spare
flops and 32 spare gates, adds 32 nets and taps 46, and 13 nets lose a pin
(the ties of groups 5 to 10 and the 1.2 ``irq`` cone's output): 91 nets. The
free spares are 380 of 420, 22 groups whole, among them groups 22, 23, 26 and
27 at the north end. ``eco_derive.py check`` applies the list to the 1.2
netlist and compares the nine registers' next states, a closed clock gate
taken as holding the state, with the new netlist's on 8,192 random states:
all agree, and a list with the mask's two tie taps of stream 0 swapped fails
(``make test-eco-derive``). This is not a proof, which sign-off's equivalence
check gives.

No hold buffer was needed: the worst hold slack into the patch's registers is
34.9 ps at FF.

The route
---------

The apply step checks the whole list before it changes anything, fails on a
name that it cannot find (``make test-eco-apply`` refuses seven broken lists),
reconnects the pins and removes the touched nets' wiring. A scratch session
reads the patched DEF and turns every other net, 32,719 of them with the clock
and the supplies, into special wiring (879,537 boxes), so that the router
cannot move them, and routes the 91 nets on M2 to M7:

.. code-block:: text

  ECO held: 32719 nets as special wiring in 879537 boxes, 91 nets to route
  [INFO DRT-0199]   Number of violations = 167.
  [INFO DRT-0199]   Number of violations = 0.
  routing violations: 0
  Total wire length = 1794 um.

The router began at 167 violations and ended at 0. The three markers among
cells that the router does not count are the same three as in 1.2's final
DEF. The touched nets' wiring is spliced into the patched DEF, and the last
stage checks placement, wiring and antennas and writes the database, GDS,
timing report and pictures like the flow's. The touched nets grew from 641 um
(the 59 that 1.2 has) to 1,796 um, and the top's signal wire from 447,123 to
448,279 um by the database's count. Only the 91 touched nets differ from the
start's DEF, and the components, pins, vias, blockages and special nets are
equal. The whole ECO takes about 3.5 minutes.

Timing of the patch
-------------------

``make eco-layout`` also reports setup at SS and hold at FF into and out of
each register that the patch takes or rewires (``6_patch_paths.txt``):

.. code-block:: text

  register                   cell                setup SS   hold FF  setup SS   hold FF
                                                   into D    into D   from QN   from QN
  spare_7_flop0              SDFHx1_ASAP7_75t_R       153.9      59.7     687.2      43.4
  spare_9_flop1              SDFHx1_ASAP7_75t_R       232.7      34.9     486.5      34.4
  u_status.irq$_SDFF_PP0_    SDFHx2_ASAP7_75t_R       286.1     112.2     123.2      30.8
  PATCH PATHS worst into the patch's registers: setup 153.9 ps at SS, hold 34.9 ps at FF

The new wires add coupling beside the clock trunk, whose own wires did not
change (``clkbuf_1_0_0_clk`` from 18.4 to 21.2 fF), so the clock arrives
about 4.7 ps later at SS everywhere and the port registers spread to 14.7 ps
from their mean (13.7 ps in 1.2). The flow's final report:

==================== ============ ============
Figure (ps)          1.2 (run 28) 1.3 (run 30)
==================== ============ ============
setup at SS          +73.0        +70.5
setup at FF          +215.3       +214.5
hold at SS           +25.7        +25.7
hold at FF           +12.4        +12.4
==================== ============ ============

Sign-off
--------

Run 29's sign-off failed its frozen check on every signal layer:

.. code-block:: text

  FAIL  frozen       6 of 19 items passed, 294 s
          fail layer/M1: 80 changes: _01721_ (VIA12 new at 105.165 135.729), ...
          fail layer/M2: 91 changes: ...

The table's ``layers`` key names the layers that must stay unchanged, not the
ones that may change, so listing M1 to M7 froze exactly the metals of the
change. The table now holds V7, M8, V8 and M9 unchanged, which leaves the
signal metals M1 to M7 and their vias free, as the change needs. Every other
check of run 29 passed, equivalence of the ECO's netlist with the patched RTL
resynthesized included.

A copy of the ECO's DEF with ``spare_8_flop1`` renamed, checked with
``--only frozen``, failed the clock tree key (``spare_8_flop1 (removed),
u_status_irq_mask_0 (added)``) and counted a cell added and a cell removed,
so the taken spares keep their names.

Run 30, with the corrected table, gave SIGNOFF PASS on ``rld_top_irq_mask``
in 43 minutes and renewed its figures in ``runs/signoff.csv`` with
``--record``:

.. code-block:: text

  PASS  frozen       10 of 10 items passed, 280 s
  PASS  equiv        6 of 6 items passed, 632 s
  PASS  drc          3 of 3 items passed, 2542 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS rld_top_irq_mask: 30 passed; not applicable: antenna, rebuilt, faults, record
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=91
  IR SUM VDD: 0.430 (rld_part) + 1.577 (rld_top_irq_mask) = 2.006 % of the supply, at most 3: pass
  IR SUM VSS: 0.430 (rld_part) + 2.174 (rld_top_irq_mask) = 2.604 % of the supply, at most 3: pass

================================== ================== ==================
Sign-off figure                    1.2 top (run 28)   1.3 top (run 30)
================================== ================== ==================
setup at SS                        +88.6 ps           +86.4 ps
hold at FF, TT, SS                 +12.2, 17.8, 25.4  +12.3, 17.8, 25.4
port registers from their mean     16.7 ps            17.3 ps
clock insertion at SS              314.2 ps           319.4 ps
synthesized cells                  21,352             21,399
wire                               446,507 um         447,661 um
vias                               424,979            425,994
power (TT, workload)               218.45 mW          218.47 mW
IR drop, worst rail                2.174%             2.174%
stock-rule DRC markers             133,858            133,932
lane throughput (workload)         0.5566             0.5566
lines and branches covered         99.3%, 99.1%       99.3%, 99.1%
mutants caught, all and control    26 of 30, 19 of 20 26 of 30, 19 of 20
================================== ================== ==================

Equivalence proved the ECO's netlist equal to the patched RTL resynthesized,
and the comparison with the patched RTL left 5 of 29,650 compare points on
random simulation (5 of 29,633 in 1.2). The DRC deck ran on 172 of the 858
windows, as for 1.2, and 74 more markers than 1.2's fall in the rules that
stock blocks break too, which are not judged. The workload run, its figure
and the power equal 1.2's (DR-23).

Tests of the mask
-----------------

The patched bench keeps its twelve runs. Its workload run is the same as
1.2's line for line (0.5566 values a lane and cycle, 7,475 cycles), and the
configuration run goes on after the 1.2 case with six mask cases, each after
a reset of its own, from ``tests/cases/irq_mask/``. On the 1.2 RTL
(``make eco-tests-on-1.2``) the 1.2 case passes and every mask case fails, each
stopped after three failures:

.. code-block:: text

  BENCH FAIL test=config case irq_mask/masked_end cycle 17480: irq 1, expected 0: no stream holds an interrupt without its mask; ...
  BENCH FAIL test=config case irq_mask/unmask_pending cycle 17909: irq 1, expected 0: ...
  BENCH FAIL test=config case irq_mask/clear_unmask cycle 18310: irq 1, expected 0: ...
  BENCH FAIL test=config case irq_mask/clear_masked cycle 18571: irq 1, expected 0: ...
  BENCH FAIL test=config case irq_mask/other_stream cycle 18901: irq 1, expected 0: ...
  BENCH FAIL test=config case irq_mask/random_bytes cycle 20133: irq 1, expected 0: ...
  BENCH FAIL test=config: 18 failures

On the patched RTL every case passes. ``clear_unmask`` requires ``irq`` low
and known on all 3,202 cycles of its rounds (DR-19). The sign-off mutant draw
is the same as 1.2's and touches no line of the mask. Seven mutants of
``rld_status`` made by hand were run against the patched bench: six were
caught (the mask loaded on the apply strobe, read from bit 7, acting on done
alone, stream 2 never masked, stream 1 never raising ``irq``, a mask never
cleared), and the mask's lost reset survives, since nothing is pending before
a configuration also loads the mask.

Own checks
----------

On the ECO's final netlist, with the partition of 1.2: the scan shift
simulation through all 36 chains (56 spare flops on the top's chains, the 8
taken ones included), the four-state reset check on the patched RTL and on the
netlist with the four mask flops held known after reset (the bit 5 hold flops
stay unknown until a configuration, as ``config_value`` has no reset), the
SLVT count (14.5% top, 10.4% partition), the top's floorplan check, the
ingress bound and the spare check with the patch list (40 taken as listed,
380 free, each still tied with an open output) passed. Flat timing with the
ECO's top passed with every port within its budget:

.. code-block:: text

  FLAT func SS setup: wns 22.0 ps, tns 0.0 ps, failing endpoints 0
  FLAT func FF hold: wns 11.9 ps, tns 0.0 ps, failing endpoints 0
  FLAT shift FF hold: wns 11.9 ps, tns 0.0 ps, failing endpoints 0
  FLAT PASS: met in every mode and corner, and every port within its budget in every placement

Hold at FF is 12.3 ps at the top in sign-off (12.4 ps in the flow's report) and
11.9 ps flat, as in 1.2. The port table's least spare is 191.1 ps late and
11.5 ps early (188.9 and 11.7 ps in 1.2).

Release run (run 31)
--------------------

Run 31 is ``make release`` on a clean checkout of a07c37e beside the locked
files, with an empty build folder. It took 98 minutes. Both levels of 1.2
were rebuilt from the sources, all 26 DEF files equal run 28's, and the start
check found the top's final DEF and GDS equal to their 1.2 digests. The
derivation's check, the mask cases on both RTLs, the ECO (whose final DEF
equals run 30's byte for byte), the own checks of both releases, the hand-off
views of 1.2 and 1.3 with flat timing and read-back, and the partition's
views against their 1.2 digests passed, and the sign-off command gave:

.. code-block:: text

  SIGNOFF PASS rld_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rld_top_irq_mask: 31 passed; not applicable: antenna, rebuilt, faults
  IR SUM VDD: 0.430 (rld_part) + 1.577 (rld_top_irq_mask) = 2.006 % of the supply, at most 3: pass
  IR SUM VSS: 0.430 (rld_part) + 2.174 (rld_top_irq_mask) = 2.604 % of the supply, at most 3: pass

Every sign-off figure of both levels repeated run 30's and run 28's, the
simulation times aside, so the README and the integration notes, which took
their figures from run 30, stand for the release. The continuous-integration
run (``.ci/run``) on a clean checkout of f38cc12 with an empty HOME passed in
12.3 minutes while run 30 shared the machine; the ECO configuration's design
and bench checks took 42 s of it.

Open
----

- The patch takes 32 gates where the plan expected 20 to 30, because 1.2 has
  no net for bit 5 of the head item and the spare flops have no clock gate.
- The groups beside the north end are unused, and the plan's placement of the
  status logic was wrong for 1.2's layout.
- The mask's lost reset survives the bench, as expected, and the four-state
  reset check holds the mask flops instead.
- The bench checks the mask's timing against the configuration's 64-cycle
  window, not against the edge on which it changes, which the ports do not
  show. The one-cycle ``irq`` of DR-19 is still caught.
- The patch derivation compares next states on random states, and only
  sign-off's equivalence check proves the result.
- The new wires slow the clock by about 4.7 ps at SS through coupling, which
  neither the frozen clock tree key nor the held wiring prevents.
