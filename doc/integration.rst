Leland-RLD integration notes
============================

``rld_top`` decodes four ORC integer RLE v2 streams in ASAP7 at 1.06 GHz
(943 ps) on a die of 212.328 x 383.67 um (81,463.9 um2). Four instances of
the partition ``rld_part`` are placed at the corners around a spine of
28.068 um, the east pair mirrored. Compressed streams enter at the south edge and decoded values leave
at the north edge. The ports and their behaviour are specified in the
Leland-RLD interface, and the design behind them in the Leland-RLD plan.

This is release 1.1, commit 86220db. Both levels are signed off under the
release bars in run 25, ``make release`` on a clean checkout of that commit.
Its partition is that of release 1.0 (commit 65ff471): every hand-off view of
``rld_part`` equals that of a 1.0 build, digest for digest, so the
partition's figures below are those of 1.0's release run (run 21), which run
25 repeated. The top's figures come from run 24, the routed 1.1 top with its
sign-off, and run 25 repeated every one of them. Run numbers refer to the
project's table of runs.

Release 1.1 against 1.0
-----------------------

Release 1.1 changes the top's floorplan only; the RTL, the partition, the
ports and their budgets, the corners and the orientations are those of 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Die
     - 224.424 x 383.67 um, 86,104.8 um2
     - 212.328 x 383.67 um, 81,463.9 um2
   * - Spine between the partition columns
     - 40.164 um
     - 28.068 um
   * - South strip, gap between the pairs, north strip
     - 8.64, 9.768, 8.862 um
     - 8.64, 9.768, 8.862 um
   * - ``u_part0`` (R0), ``u_part1`` (R0)
     - (0, 8.64) and (0, 196.608) um
     - (0, 8.64) and (0, 196.608) um
   * - ``u_part2`` (MY), ``u_part3`` (MY)
     - (132.288, 8.64) and (132.288, 196.608) um
     - (120.192, 8.64) and (120.192, 196.608) um
   * - South edge pins (369)
     - 55.49 to 127.13 um, one every 0.192 um
     - 87.44 to 111.63 um
   * - North edge pins (594)
     - 55.23 to 169.27 um, one every 0.192 um
     - 87.56 to 124.69 um
   * - Top signal wires over a partition
     - one net, 9.6 um of M7 over ``u_part0``
     - none: the top's router may not use M7 over a partition

The positions are the lower-left corners of the placed partitions. The order
of the pins along each edge is that of 1.0; the pins moved closer together,
onto every second free track of M5 and of M7 (see Pins and budgets). A unit
built for 1.0 therefore needs its edge wiring redrawn, and its neighbours
placed 12.096 um closer.

Flow control
------------

The ingress is one AXI4-Stream shared by four streams. ``s_axis_tready`` is
high only while every partition has a free stream-buffer row and a free
packet-queue entry for any beat that could still arrive, so a partition whose
buffer is full stops all four streams until its lanes free rows. A source
that interleaves streams should keep each stream's rate near what its
partition decodes, or the slowest stream sets the pace of all four.

The egress holds each beat until ``m_axis_tready``. A stall of the egress
fills the partitions' reorder buffers and stream buffers in turn and then
stops the ingress. No data is dropped.

Clock
-----

``clk`` is the only clock, 943 ps in functional mode and 10 ns in scan shift.
It enters at the centre of the south edge. The block has no asynchronous
input and no clock-domain crossing. The top's tree is balanced against the
partitions' internal latency, and the port budgets count from the mean
arrival at the top's port registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - Insertion delay from ``clk``, mean of the top's 901 port registers
     - 309.9 ps
     - 205.3 ps
     - 24
   * - Mean of the port registers in the south half (308) and the north
       half (593) of the die
     - 308.4 and 310.7 ps
     - 203.2 and 206.5 ps
     - 24
   * - Largest distance of a port register from the mean
     - 16.8 ps
     - 10.5 ps
     - 24
   * - Latency at the clock pins of ``u_part0``, ``u_part1``, ``u_part2``,
       ``u_part3``
     - 165.3, 164.9, 165.2, 164.8 ps
     - 114.2, 112.5, 114.1, 112.3 ps
     - 24
   * - Flat, mean arrival at the top's registers
     - 309.9 ps
     - 205.0 ps
     - 24
   * - Flat, mean arrival at each partition's registers
     - 328.4 to 334.5 ps
     - 217.6 to 218.2 ps
     - 24

The port registers stay within the plan's 30 ps of their mean at both
corners. In flat timing every register of the top lies within 19.3 ps of the
top's mean and every partition register within 13.7 ps of its partition's
mean (run 24).

Reset
-----

``rst_n`` is synchronous and active low, sampled on the rising edge of
``clk`` with the input budget of the ingress. A single edge that samples it
low resets the whole block, and every register of both levels enters and
leaves reset on the same edge, three edges after the edge that samples
``rst_n``. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the cycle
after the first edge that samples ``rst_n`` low. ``s_axis_tready`` stays low
until the fourth edge after the first edge that samples ``rst_n`` high. A
reset discards every beat, value, status bit and configuration, so the first
beat of each stream after it must start a packet. The full rule is given in
the Leland-RLD interface, section Reset.

Pins and budgets
----------------

Every signal pin of ``rld_top`` is on the south or the north edge, on M5 and
M7, each row on every second free track of both layers (free meaning two
pitches clear of a supply strap), so that pins stand at least 0.096 um apart
on M5 and 0.128 um on M7 and every pin has a free track beside it. The rows
lie within the spine: the north row is centred on ``clk``, which is at the
south edge's centre, the ingress ends 0.5 um west of ``clk`` and the rest of
the south row starts 0.5 um east of it. The east and west edges carry no signal pin, so units can be placed side
by side with nothing routed across those edges. VDD and VSS reach both of
these edges on M1, M2, M6 and M8, where the rails and straps end, and the
shapes on the east edge lie at the same heights and on the same nets as those
on the west edge. Neighbours in R0 or MY therefore meet shapes of their own
net. The pins below are counted on the routed top of run 24.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pins
     - Span (um)
     - Ports, west to east
   * - South
     - 369 (223 on M5, 146 on M7)
     - 87.44 to 111.63 (24.19)
     - ``s_axis_tdata``, ``s_axis_tdest``, ``s_axis_tkeep``,
       ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tvalid``, ``clk``,
       ``rst_n``, ``s_axis_tready``, ``scan_en``, ``scan_in``, ``scan_out``
   * - North
     - 594 (352 on M5, 242 on M7)
     - 87.56 to 124.69 (37.12)
     - ``m_axis_tdata``, ``m_axis_tdest``, ``m_axis_tkeep``,
       ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``, ``irq``,
       ``stat_busy``, ``stat_done``, ``stat_error``
   * - East
     - 0
     -
     -
   * - West
     - 0
     -
     -

The budgets below are the delay that the outside may use, counted from the
mean clock arrival at the top's port registers. Every input is driven by a
BUFx4_ASAP7_75t_R and every output loads 5 fF. The early budget of every port
is 0 ps. With these budgets the top's worst slack, port paths included, is
80.2 ps for setup and 7.3 ps for hold over both modes and every corner
(run 24).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Direction
     - Functional (ps)
     - Shift (ps)
   * - ``rst_n``, ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``,
       ``s_axis_tlast``, ``s_axis_tdest``, ``s_axis_tuser``
     - south
     - in
     - 380
     - 380
   * - ``s_axis_tready``
     - south
     - out
     - 470
     - 470
   * - ``m_axis_tready``
     - north
     - in
     - 380
     - 380
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tkeep``,
       ``m_axis_tlast``, ``m_axis_tdest``
     - north
     - out
     - 470
     - 470
   * - ``stat_busy``, ``stat_done``, ``stat_error``, ``irq``
     - north
     - out
     - 500
     - 500
   * - ``scan_en``
     - south
     - in
     - 380, with the rule under Scan
     - 2,000
   * - ``scan_in``
     - south
     - in
     - hold only
     - 2,000
   * - ``scan_out``
     - south
     - out
     - hold only
     - 2,000

The partition's own port budgets, which the one partition netlist meets in
all four placements, are set out in the Leland-RLD plan, section Budgets, and
delivered as ``budgets.csv`` with the flat slack of every port in
``port_table.csv``. The budgets are those of release 1.0, and in run 24 the
least spare budget over all 840 port rows was 79.0 ps late and 15.7 ps early
(120.3 and 17.7 ps in run 21).

Layers
------

The partitions route signals up to M6 and the top up to M7 in its own area
only: M7 over each partition is an obstruction to the top's router, between
the supply straps, and the top's floorplan check finds no signal wire or via
of the top over a partition (run 24). Each level is extracted alone, so a top
wire over a partition would couple to the partition's M6 wires unseen by
either level's parasitics, its timing views or flat timing. A unit that
places the block must likewise keep its own wiring off the partitions, or
time that coupling itself. M8 and M9 carry power only.

Power and IR drop
-----------------

On the testbench's workload at the typical corner the block draws 217.6 mW
(run 24; 215.8 mW in 1.0). Each partition counts with the 49.7 mW of its own testbench's
workload, of which 39.3 mW is its nine memories, so the four partitions
account for 199.0 mW of the block's figure. The partition's own workload run
has the ingress to itself, so its figure lies above a partition's share of
the block's workload (47.6 mW in run 17). Both are estimates, because the
memories' power rests on their typical-only views and the specification's
3.5 mW for each single-port and 2.5 mW for each two-port macro.

Supply reaches the block on M8 and M9. The static drop limit of 3% on each
rail is shared as 0.8% inside the partition, fed at its M6 supply pins, and
2.2% at the top, fed at a bump model, since the two drops add. The model
places the bumps of each rail on a 40 um pitch, VSS offset by 20 um in both
directions, 60 for VDD and 45 for VSS on the 1.1 die as on 1.0's, and feeds
each bump at the M9 points
under a 16 um pad. The top's M9 straps of each rail stand 20 um apart and the
bump columns are placed over straps of their own rail, so every pad covers
one strap of its rail. ``make bump-sources`` writes the model from the routed
top. A bump map that differs from this model changes the top's drop, which
must stay within its 2.2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed at
     - Share of the limit
     - VDD
     - VSS
     - Run
   * - ``rld_part``
     - its M6 supply pins
     - 0.8%
     - 0.43%
     - 0.43%
     - 21
   * - ``rld_top``
     - the bump model
     - 2.2%
     - 1.48%
     - 2.06%
     - 24
   * - both levels
     -
     - 3%
     - 1.91%
     - 2.49%
     - 21, 24

Every drop in this table is an estimate, because it rests on the memories'
typical-only views. On the 1.1 die the top's drop is higher than on 1.0's
(1.06% and 1.65%): the worst point is at the north edge over the spine,
where the egress logic draws its current into a narrower spine with fewer of
the top's straps over it, 27 um north of the last row of VSS bumps. The VSS
drop leaves 0.14 points of the top's share; a bump map with fewer bumps near
the north edge than this model must be checked against it.

Scan
----

The block has full scan, with four chains at the top and eight in each
partition, shifted at 10 ns. ``scan_en`` selects shift and must be 0 in
functional operation. Bits 0 to 3 of ``scan_in`` and ``scan_out`` are the
top's chains, and bits ``8p+4`` to ``8p+11`` are chains 0 to 7 of
``u_part<p>``. The chains are stitched by location in the layout flow. Their
lengths in run 24, the same as in 1.0, are given below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Flops per chain
     - Output inverted
   * - 0 to 2
     - top
     - 2,323
     - yes
   * - 3
     - top
     - 2,324
     - no
   * - ``8p+4`` to ``8p+11``
     - partition ``p``
     - 708
     - no

The scan flops have an inverted output only, so each flop inverts the bit
that it passes on, and a chain of odd length returns its pattern inverted.
The memory wrappers hold the SRAMs' enables off while ``scan_en`` is high, so
shift never reads or writes a memory, and every clock gate passes the clock
while ``scan_en`` is high.

``scan_en`` changes only between a shift and a capture phase. A change may
follow a rising edge of ``clk`` by up to its input budget, and ``scan_en``
must then be stable for ten functional periods (9.43 ns) before the next
rising edge. The edge before the change still takes the old value. At the
10 ns shift period a change one cycle ahead of its first edge meets the rule.
An at-speed capture therefore holds ``clk`` for ten functional periods after
``scan_en`` falls, before its launch and capture edges 943 ps apart, and again
after ``scan_en`` rises, before the first shift edge. Launch on the last shift
edge is not possible at speed, so at-speed patterns launch on capture. The
layout flow times ``scan_en`` to this rule with a multicycle path of ten
periods, and both sign-off modes hold it constant, so a faster change is not
timed anywhere.

What sign-off left out
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Left out or estimated
     - Run
   * - DRC
     - The deck ran on a sample of windows, 36 of the partition's 180
       (run 21) and 172 of the top's 858 (run 24). Markers in rules that
       stock ASAP7 blocks also break (16,366 in 11 rules in the partition,
       125,907 in 14 rules at the top) are not judged.
     - 21, 24
   * - LVS
     - ASAP7 has no device deck, so the GDS's metal and vias were traced to
       the cells' pins and no device was extracted. The top traced the
       partitions to their pins only.
     - 21, 24
   * - DRC and LVS
     - The SRAMs have no layout and were taken as their LEF pins.
     - 21, 24
   * - RTL comparison
     - 24 of the partition's 18,170 compare points and 5 of the top's 29,581
       rest on 64 random runs of 20,000 cycles rather than a proof. The
       comparison runs with ``scan_en`` at 0, and the chains are covered by
       the shift simulation through every chain.
     - 21, 24
   * - SRAM views
     - Typical only, so power, IR drop and the memories' timing are
       estimates.
     - every run
   * - Power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out.
     - 21, 24

Hand-off views
--------------

``make handoff`` collects the views of both levels from their routed
databases in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - ``rld_part``
     - ``rld_top``
   * - Layout
     - ``rld_part.gds``
     - ``rld_top.gds``, with the partition's layout under its four instances
   * - Abstract
     - ``rld_part.lef``, every layer up to M6 closed over the block
     - not written
   * - Timing model
     - ``rld_part_SS.lib``, ``_TT.lib``, ``_FF.lib``, each written alone
     - not written
   * - Netlist
     - ``rld_part.v``
     - ``rld_top.v``, the partitions as instances of ``rld_part``
   * - Parasitics
     - ``rld_part.spef``
     - ``rld_top.spef``
   * - Constraints
     - ``rld_part_func.sdc``, ``rld_part_shift.sdc``
     - ``rld_top_func.sdc``, ``rld_top_shift.sdc``
   * - Pin order
     - ``rld_part_pins.csv``, by edge, south to north
     -
   * - Budgets
     - ``budgets.csv`` and ``port_table.csv``
     -

The SDC files are the constraints as the timer read them on the routed
layout, with each port budget counted from a register whose clock arrival is
nearest the mean. ASAP7's extraction rules have one corner, so one SPEF
serves every corner. ``port_table.csv`` gives, for each partition port and
mode, the budget and, in each of the four placements, the delay that the
outside uses and the flat slack at the slow and fast corners together. The
Liberty views and every slack figure with the memories rest on the memories'
typical-only views and are estimates.

``make handoff`` reads each view back once in the tool that uses it, from
``build/handoff/``, and fails if a read fails or disagrees. It also compares
the ten views of ``rld_part`` with the digests of a build of release 1.0 and
fails on any difference, so the partition delivered with 1.1 is that of
1.0.

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - What is checked
   * - ``rld_part.lef``
     - the layout tool, with the kit's LEF, as the top's flow reads it
     - size 92.124 x 178.2 um, 421 signal pins on M4 and M6 at the spine
       edge, supply pins on M6 alone, obstructions on M1 to M6
   * - ``rld_part_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timer, one corner a session, with the top's netlist, SPEF and
       functional constraints
     - the same 421 pins as the abstract, four linked instances, and the
       top's worst setup and hold slack at that corner
   * - ``rld_part.v``, ``rld_part.spef``, ``rld_part_func.sdc``,
       ``rld_part_shift.sdc``
     - the timer, the partition alone, at SS and FF in each mode, and flat
       timing
     - every constraint matches, and the worst setup and hold slack
   * - ``rld_top.v``, ``rld_top.spef``, ``rld_top_func.sdc``,
       ``rld_top_shift.sdc``
     - flat timing, in each mode at SS and FF
     - as in Flat timing below
   * - ``rld_top.gds``, ``rld_part.gds``
     - KLayout
     - one top cell each, four instances of ``rld_part`` of which two are
       mirrored, and the partition's cells equal in both files

Not read back: the pin order and budget tables, which are text for the
reader. The GDS files are copies of the layouts that sign-off's DRC and LVS
judge, and no other deck reads them.

Flat timing
-----------

``make flat-timing`` links both levels' routed netlists, reads each
partition's SPEF under its instance, and times the block in each mode at the
slow and fast corners with the top's written constraints and the memories'
10% derate. It fails on negative slack, on a register more than 30 ps from
its level's mean clock arrival, and on any partition port whose outside uses
more than its budget in any placement. In run 24 flat setup is +16.1 ps at SS
and flat hold +4.9 ps at FF (+17.9 ps at SS) in functional mode, shift setup
+7.28 ns, and every port lies within its 1.0 budget in all four placements.
The worst flat hold is the top's own scan path (a FIFO counter's output into
a skid register's scan input) that sign-off reports as its worst at the top,
+7.3 ps there with its own extraction.
