stat_busy between the beats of a packet (release 1.5)
=====================================================

Release 1.5 keeps ``stat_busy`` high for every accepted beat of a data packet
until the packet's TLAST beat is sent. The top is laid out anew from the
mended RTL at 833 ps; the partition, its views, both outlines and every pin
are release 1.4's.

The fault
---------

With ``m_axis_tready`` high and no other stream active, a data packet on
stream 0 whose first run is a patched-base header with a patch width of 64
bits and a patch gap width of 8 (bytes ``8e 09 1f e1``), sent in four beats
with 29 idle cycles before the third and the fourth, gives the right output:
one beat with TKEEP 0 and TLAST, with ``stat_error[0]`` set. Without the mend, as in
release 1.4, ``stat_busy[0]`` fell between the beats while the
packet's output was still owed (cycle 40 of the test below, 20 cycles after
the first beat), and with more beats and longer gaps it fell between every
pair of beats of such a packet.

``stat_busy`` was the OR of the ingress side's held beats and outstanding
credits, the partition's ``st_busy``, and the stream's egress link, FIFO and
packer. Once the skim unit has found the fault it follows the fill in its
skip state, so each row is freed as soon as it is written and its credit
returns; the partition owes no end item until the last beat is taken; and the
packer holds no value, since the packet has none. No term stood for a data
packet whose first beat had been accepted and whose last beat had not. The
packer's hold, which the interface gave as the reason that ``stat_busy`` stays
high inside a packet, covers only packets that already have values.

The mend
--------

The ingress steering keeps each stream's packet state (``in_packet`` and
``config_packet`` in ``rld_ingress_steer``). Its new output ``data_open`` is
``in_packet & ~config_packet``, a data packet whose first beat has been taken
into R1 and whose last beat has not, and the spine ORs it into the ingress
busy register, whose value is carried north in two stages to the status
register as before (commit 642a722). No register was added: ``in_packet`` is
set on the edge after the first beat enters R1, while the held-beat term
still covers that beat, and it clears on the edge after the last beat enters
R1, while that beat is still held on its way to the partition, so the rise of
``stat_busy`` 3 cycles after the accepting edge and its fall after the TLAST
beat are as before.

The test
--------

The bench has twelve runs, the most that sign-off allows, and the locked
bench reads each run's case by its name, so the new case runs in a target of
the project's own with the same bench. The generated case ``busy_gaps``
(``model/gen_cases.py``) first sends the packet above alone on stream 0, with
29 idle cycles before its third and fourth beats, and then, on all four
streams, a configuration, packets of each error kind that fail in their first
run (patch width plus gap width above 64 in two header forms, and a delta
base varint with no last byte within ten bytes) of 2 to 5 beats, with clean
packets between them, every beat 15 to 50 idle cycles after the one before.
The bench's own check of ``stat_busy`` against the owed output packets
judges it. ``make test-busy-gaps`` (CI) runs the bench on the RTL, where it
passes, and on a copy whose busy term leaves out ``data_open``
(``tests/busy_gaps/no_open_packet.patch``), where it must fail on
``stat_busy`` alone:

.. code-block:: text

   BENCH FAIL test=busy_gaps cycle 40: stream 0: stat_busy 0 while output packet 0 is owed (its first beat was accepted at cycle 20)
   ...
   BENCH FAIL test=busy_gaps: 17 failures
   test-busy-gaps PASS

Every earlier generated case is unchanged (the generator writes them all again
byte for byte). On the mended RTL the top's function checks pass: the bench's
twelve runs, line and branch coverage of 99.3% and 99.1%, mutants 26 of 30
and 19 of 20 in control, and the workload at 0.5566 values a lane and cycle
in 7,475 cycles, as in release 1.4.

Run 42
------

Run 42 is the build of commit 51820c4 from an empty build folder at four
threads: both levels from the sources, the own checks, the hand-off views
with flat timing, sign-off of ``rld_part`` and of ``rld_top`` with
``--record``, and the IR sum.

The partition's RTL is unchanged, and its build repeated release 1.4's:
every view equals the digests in ``runs/partition_views_1.4.sha256``, and its
sign-off passed with the figures of run 34 and the record check.

The top synthesized to 20,923 cells (20,955 in release 1.4). Its global route
ended without overflow, with the tightest window at 118% of what detailed
routing can fill, and detailed routing left no violation. Before the ECO
stage 8 endpoints missed setup and one hold; the stage sized 293 cells and
added 5, and left the partitions' ``scan_in`` at up to -13.8 ps in the flow's
own mode, which times them at the functional period (sign-off times them in
shift). The least register path in the flow's final report is a packer's beat
register at +2.4 ps.

Sign-off passed at its first run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 105 s
   PASS  clocks       10 of 10 items passed, 418 s
   PASS  ir           2 of 2 items passed, 541 s
   PASS  drc          3 of 3 items passed, 1204 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rld_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rld_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   IR SUM VDD: 0.457 (rld_part) + 1.080 (rld_top) = 1.537 % of the supply, at most 3: pass
   IR SUM VSS: 0.458 (rld_part) + 1.395 (rld_top) = 1.853 % of the supply, at most 3: pass

Flat timing passes in both modes and at both corners, with every port within
its budget in all four placements:

.. code-block:: text

   FLAT func SS setup: wns 2.4 ps, tns 0.0 ps, failing endpoints 0
   FLAT func FF hold: wns 11.7 ps, tns 0.0 ps, failing endpoints 0
   PORT TABLE 840 port rows in 2 modes, 4 placements
   PORT TABLE least spare budget: 54.7 ps late, 15.3 ps early
   FLAT PASS: met in every mode and corner, and every port within its budget in every placement

The hand-off's pin check found every pin of both levels as listed in
``runs/pins_1.4.sha256``. The own checks pass on the final netlists: scan
shift through all 36 chains (the top's four of 2,345 and 2,346 flops),
four-state reset, SLVT 22.9% of the partition's cells and 15.0% of the top's,
the ingress bound (4 registers to the north pair's banks), the one-cycle lane
request, both floorplans (no top cell in the gap, no top wire over a
partition) and the spare groups, all free (the top's farthest register 15.46
um from its group).

.. list-table:: ``rld_top``, release 1.4 (run 40) and run 42
   :header-rows: 1

   * - Figure
     - 1.4
     - Run 42
   * - Setup at SS, top and flat
     - +5.1 and +0.1 ps
     - +12.0 and +2.4 ps
   * - Hold at FF, top and flat
     - +14.0 and +11.7 ps
     - +12.5 and +11.7 ps
   * - Hold at TT and SS, top
     - +20.1 and +29.3 ps
     - +19.1 and +29.8 ps
   * - Shift setup, top and flat
     - +7.52 and +7.43 ns
     - +7.53 and +7.45 ns
   * - Port budgets, least spare late and early
     - 87.0 and 19.8 ps
     - 54.7 and 15.3 ps
   * - Cells, synthesized and placed
     - 20,955 and 36,107
     - 20,923 and 34,912
   * - Cell area
     - 6,316.65 um2
     - 6,217.42 um2
   * - Wire
     - 469,965 um
     - 440,802 um
   * - SLVT share
     - 14.6%
     - 15.0%
   * - Port registers from their mean; insertion at SS
     - 13.4 ps; 321 ps
     - 17.4 ps; 313 ps
   * - Power on the workload, block
     - 236.1 mW
     - 235.2 mW
   * - IR drop VDD and VSS; sums with the partition
     - 1.07% and 1.38%; 1.52% and 1.84%
     - 1.08% and 1.40%; 1.54% and 1.85%

The top's figures differ from release 1.4's because its placement,
tree and repairs start again from a netlist that differs in a few gates;
the mend itself adds four OR inputs ahead of a register.

Release run
-----------

Run 43 is ``make release`` on a clean checkout of commit 5dc0a56 (release
1.5), beside the locked files and with an empty build folder, at four threads
(47 minutes, exit 0). Every DEF of both levels, 26 in all, equals run 42's.
The hand-off's partition views match ``runs/partition_views_1.4.sha256`` and
every pin ``runs/pins_1.4.sha256``, flat timing passed with run 42's figures,
and every own check passed. Under the release bars:

.. code-block:: text

   SIGNOFF PASS rld_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rld_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   IR SUM VDD: 0.457 (rld_part) + 1.080 (rld_top) = 1.537 % of the supply, at most 3: pass
   IR SUM VSS: 0.458 (rld_part) + 1.395 (rld_top) = 1.853 % of the supply, at most 3: pass

Every sign-off figure of both levels equals run 42's.

Open
----

The top's hold at FF kept 12.5 ps, above the project's 10 ps but below 1.4's
14.0 ps. The flat setup margin of 2.4 ps and the early port spare of 15.3 ps
remain thin. The case runs in the project's own target and not among the
bench's runs that sign-off's bench, coverage and mutants checks use, since
those are at their limit of twelve. Every other item listed open at release
1.4 stays open.
