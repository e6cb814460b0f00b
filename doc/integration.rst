Leland-RLD integration notes
============================

``rld_top`` decodes four ORC integer RLE v2 streams in ASAP7 at 1.2 GHz
(833 ps) on a die of 212.328 x 383.67 um (81,463.9 um2). Four instances of
the partition ``rld_part`` are placed at the corners around a spine of
28.068 um, the east pair mirrored. Compressed streams enter at the south edge and decoded values leave
at the north edge. The ports and their behaviour are specified in the
Leland-RLD interface, and the design behind them in the Leland-RLD plan.

This is release 1.5, the 1.2 GHz grade with ``stat_busy`` held high between
the beats of a data packet whatever the block holds of it. Its top is laid out
anew at 833 ps from the mended RTL; the partition and its views, the outlines,
ports, pins, pin order, budgets and spare groups are release 1.4's. Release
1.5 is commit 5dc0a56, signed off under the release bars in run 43, ``make
release`` on a clean checkout of it, which repeated every figure of run 42. The figures below
come from run 42, the build of both levels with their own checks, hand-off
views, flat timing and sign-off, unless a row names another run. Release 1.4
(commit 73ccebb) is the same grade without the mend, and release 1.3 (commit
a07c37e) the 1.06 GHz grade at 943 ps. Run numbers refer to the project's
table of runs.

Release 1.5 against 1.4
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - ``stat_busy`` inside a data packet
     - can fall between beats when the packet's runs so far were all dropped
       by an error
     - high from the first beat's acceptance until the TLAST beat is sent
   * - Partition and its views
     - run 34
     - the same files (digests of release 1.4)
   * - Pins, pin order, outlines, budgets, constraints
     - as listed for 1.4
     - unchanged
   * - Setup at SS, top and flat
     - +5.1 and +0.1 ps
     - +12.0 and +2.4 ps
   * - Hold at FF, top and flat
     - +14.0 and +11.7 ps
     - +12.5 and +11.7 ps
   * - Least spare of the partition budgets, late and early
     - 87.0 and 19.8 ps
     - 54.7 and 15.3 ps
   * - Top cells, synthesized and placed
     - 20,955 and 36,107
     - 20,923 and 34,912
   * - Port registers from their mean, top
     - 13.4 ps
     - 17.4 ps
   * - Power on the workload, block
     - 236.1 mW
     - 235.2 mW
   * - IR drop VDD and VSS, top; sums
     - 1.07% and 1.38%; 1.52% and 1.84%
     - 1.08% and 1.40%; 1.54% and 1.85%

A unit that holds 1.4's views takes 1.5's top views (GDS, netlist,
parasitics and constraints); the partition's views are the same files. No
port, pin or timing requirement at the block's edge changes. A controller that
polls ``stat_busy`` to learn that a stream has drained sees it low only once
the stream's last accepted data packet has been sent, also when that packet
fails in its first run and its beats arrive slowly.

Release 1.4 against 1.3
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - ``clk`` in functional mode
     - 943 ps (1.06 GHz)
     - 833 ps (1.2005 GHz)
   * - Port delays and corners
     - 380 ps in, 470 ps out, 500 ps on status and ``irq``
     - unchanged
   * - Configuration bit 5 (``irq_mask``)
     - made in metal on 1.2's top
     - in the RTL, same behaviour
   * - Partition budgets (outside, late)
     - 650 ps on the ingress, 566 ps on every other port
     - 550 ps on every functional port; shift unchanged
   * - Setup at SS, partition, top, flat
     - +29.4, +86.4, +22.0 ps
     - +21.7, +5.1, +0.1 ps
   * - Hold at FF, partition, top, flat
     - +11.9, +12.3, +11.9 ps
     - +11.6, +14.0, +11.7 ps
   * - Cells routed, partition and top
     - 33,900 and 32,114
     - 34,883 and 36,107
   * - Cells synthesized, partition and top
     - 27,857 and 21,399
     - 27,958 and 20,955
   * - SLVT share, partition and top
     - 10.4% and 14.5%
     - 22.9% and 14.6%
   * - Partition utilization with spares
     - 56.71%
     - 57.28%
   * - Wire, partition and top
     - 280,185 and 447,661 um
     - 286,021 and 469,965 um
   * - Power on the workload, block (each partition)
     - 218.5 mW (49.8 mW)
     - 236.1 mW (53.2 mW)
   * - IR drop VDD and VSS, partition
     - 0.43% and 0.43%
     - 0.46% and 0.46%
   * - IR drop VDD and VSS, top
     - 1.58% and 2.17%
     - 1.07% and 1.38%
   * - IR sum VDD and VSS
     - 2.01% and 2.60%
     - 1.52% and 1.84%
   * - Port registers from their mean, partition and top
     - 19.3 and 17.3 ps
     - 10.9 and 13.4 ps
   * - Lane throughput on the workload
     - 0.5566
     - 0.5566

A unit that holds 1.3's views takes all of 1.4's: the partition's GDS,
abstract, Liberty, netlist and parasitics, the top's GDS, netlist and
parasitics, and the budgets. The signal pins, the pin order, the outlines
and the bump model are those of release 1.1, so the top's edge wiring does
not change; the top's supply pins are its M9 straps, now 10 um apart. The partition's Liberty views are timed at 833 ps, and its input
ports now ask the outside to deliver within 550 ps of the mean clock, where
1.3 allowed 650 ps on the ingress. The block draws about 8% more, since the
memories' stated power does not scale with the clock, and the top's grid has
M8 and M9 at half the pitch of 1.3 over the whole die.

Release 1.3 against 1.2
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Configuration bit 5
     - reserved, ignored
     - ``irq_mask``: the stream's pending interrupts do not raise ``irq``
   * - Top's layout
     - as taped out (commit 91984a9, run 28)
     - the same cells, fill, clock tree, pins and supply metals, with 91
       nets rerouted on M1 to M7 and 40 spares taken
   * - Spare cells of the top
     - 28 groups, all free
     - 8 flops and 32 gates of groups 5 to 10 taken, 380 of 420 cells free,
       22 groups whole, the groups at both ends among them
   * - Setup at SS, top, flow's final figure
     - +73.0 ps
     - +70.5 ps
   * - Hold at FF, top, flow's final figure
     - +12.4 ps
     - +12.4 ps
   * - Flat timing
     - setup +22.0 ps, hold +11.9 ps at FF
     - setup +22.0 ps, hold +11.9 ps at FF
   * - Port registers' clock, top
     - within 13.7 ps of their mean at SS
     - within 14.7 ps, the clock about 4.7 ps later through coupling to the
       new wires
   * - Partition and its views
     - release 1.2
     - unchanged, digest for digest

A unit that holds 1.2's views takes 1.3's top GDS, netlist and parasitics.
The partition's views, the pin order and the budgets do not change.

Release 1.2 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Spare cells
     - none
     - 30 groups of 15 cells in the partition, 28 at the top (see Spare
       cells)
   * - Partition utilization, routed
     - 56.3%
     - 56.71%: cells 30.98%, memories 25.38%, spares 0.35%
   * - Pins of both levels
     - as placed in 1.1
     - equal to 1.1's: the partition's DEF and abstract pins and the top's
       DEF pins match the digests of a 1.1 build, pin by pin
   * - Top cells outside the spine
     - 761 um2, 360 um2 of them in the gap, up to 66 um from the spine
     - 299 um2 in the strips, up to 23.2 um from the spine, none in the gap
   * - Scan chains
     - 708 flops a partition chain, 2,323 and 2,324 at the top
     - 715 and 716, 2,337 and 2,338, with the spare flops
   * - Hold at FF, sign-off, both modes
     - partition 12.0 ps, top 7.3 ps
     - partition 11.9 ps, top 12.2 ps
   * - Hold at FF, flow's final figure
     - partition 12.1 ps, top 4.9 ps
     - partition 11.9 ps, top 12.4 ps
   * - Flat timing
     - setup +16.1 ps, hold +4.9 ps at FF
     - setup +22.0 ps, hold +11.9 ps at FF
   * - Port budgets, least spare
     - 79.0 ps late, 15.7 ps early
     - 188.9 ps late, 11.7 ps early

The last repair of each level keeps at least 10 ps of hold at FF, so that a
later change in metal, which can add no buffer but a spare, starts from that
margin. The partition's layout and its hand-off views change, so a unit that
holds 1.1's partition views takes 1.2's, whose digests ``make handoff``
checks. The
pins and the budgets do not change, so the top's wiring to a neighbour
stays.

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

The ingress is one AXI4-Stream shared by four streams. Outside reset,
``s_axis_tready`` in the cycle after edge ``e`` is high exactly when every
partition has at least two free stream-buffer rows and two free packet-queue
entries, counting the beats accepted up to edge ``e-1`` and the credits
returned to the spine, with a beat accepted on edge ``e-1`` counted as one row
and one entry whatever it holds.
With the egress held, a partition takes 255 or 256 rows and 15 or 16 packet
ends and configuration tokens before the ingress stops, and a partition whose
buffer is full stops all four streams until its lanes free rows. A source
that interleaves streams should keep each stream's rate near what its
partition decodes, or the slowest stream sets the pace of all four.

The egress holds each beat until ``m_axis_tready``. A stall of the egress
fills the partitions' reorder buffers and stream buffers in turn and then
stops the ingress. No data is dropped.

Clock
-----

``clk`` is the only clock, 833 ps in functional mode and 10 ns in scan shift.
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
   * - Insertion delay from ``clk``, mean of the top's 900 port registers
     - 301.1 ps
     - 196.4 ps
     - 42
   * - Mean of the port registers in the south half (312) and the north
       half (588) of the die
     - 303.7 and 299.7 ps
     - 198.2 and 195.5 ps
     - 42
   * - Largest distance of a port register from the mean
     - 13.1 ps
     - 9.5 ps
     - 42
   * - Latency at the clock pins of ``u_part0``, ``u_part1``, ``u_part2``,
       ``u_part3``
     - 173.3, 169.2, 173.1, 169.2 ps
     - 116.1, 112.1, 115.9, 112.0 ps
     - 42
   * - Flat, mean arrival at the top's registers
     - 305.3 ps
     - 198.3 ps
     - 42
   * - Flat, mean arrival at each partition's registers
     - 325.8 to 330.3 ps
     - 210.3 to 214.7 ps
     - 42

The port registers stay within the plan's 30 ps of their mean at both
corners. In flat timing the top's registers span 29.1 ps of clock arrival and
each partition's registers 25.2 ps at SS (run 42).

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
net. The pins below, those of release 1.1, are counted on the routed top of
run 24, and every pin of run 26 equals them. From release 1.4 every signal pin
is still release 1.1's; the top's VDD and VSS pins are its M9 straps, which
stand 10 um apart from release 1.4, and release 1.5 keeps every pin of 1.4.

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
is 0 ps. With these budgets the top's worst slack at 833 ps, port paths
included, is 12.0 ps for setup and 12.5 ps for hold over both modes and
every corner (run 42).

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
``port_table.csv``. From release 1.4 every functional port gives the outside
550 ps (650 ps on the ingress and 566 ps elsewhere in releases 1.0 to 1.3),
and in run 42 the least spare budget over all 840 port rows was 54.7 ps
late and 15.3 ps early (87.0 and 19.8 ps in release 1.4, run 40; 188.9 and
11.7 ps at 943 ps in run 26).

Layers
------

The partitions route signals up to M6 and the top up to M7 in its own area
only: M7 over each partition is an obstruction to the top's router, between
the supply straps, and the top's floorplan check finds no signal wire or via
of the top over a partition (run 26). Each level is extracted alone, so a top
wire over a partition would couple to the partition's M6 wires unseen by
either level's parasitics, its timing views or flat timing. A unit that
places the block must likewise keep its own wiring off the partitions, or
time that coupling itself. M8 and M9 carry power only.

Power and IR drop
-----------------

On the testbench's workload at the typical corner the block draws 235.2 mW
at 833 ps (run 42; 236.1 mW in 1.4, 218.5 mW at 943 ps in 1.3). Each partition counts with the
53.2 mW of its own testbench's workload, of which 40.9 mW is its nine
memories, so the four partitions account for 212.7 mW of the block's
figure. The partition's own workload run has the ingress to itself, so its
figure lies above a partition's share of the block's workload. Both are
estimates, because the memories' power rests on their typical-only views and
the specification's 3.5 mW for each single-port and 2.5 mW for each two-port
macro, which do not scale with the clock.

Supply reaches the block on M8 and M9. The static drop limit of 3% on each
rail is shared as 0.8% inside the partition, fed at its M6 supply pins, and
2.2% at the top, fed at a bump model, since the two drops add. The model
places the bumps of each rail on a 40 um pitch, VSS offset by 20 um in both
directions, 60 for VDD and 45 for VSS on the die, and feeds each bump at the
M9 points under a 16 um pad. From release 1.4 the top's M8 and M9 straps of
each rail stand 10 um apart (20 um before), so every VDD pad covers one strap
of its rail and every VSS pad two. ``make bump-sources`` writes the model from
the routed top. A bump map that differs from this model changes the top's
drop, which must stay within its 2.2%.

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
     - 0.46%
     - 0.46%
     - 42
   * - ``rld_top``
     - the bump model
     - 2.2%
     - 1.08%
     - 1.40%
     - 42
   * - both levels
     -
     - 3%
     - 1.54%
     - 1.85%
     - 42

Every drop in this table is an estimate, because it rests on the memories'
typical-only views. With release 1.3's grid the top's drop at 833 ps would be
2.38% on VSS and 1.76% on VDD (run 37), over the top's share, at the north
edge over the spine, 27 um north of the last row of VSS bumps, where the
egress output registers draw their current. A bump map with fewer bumps near
the north edge than this model must be checked against it.

Scan
----

The block has full scan, with four chains at the top and eight in each
partition, shifted at 10 ns. ``scan_en`` selects shift and must be 0 in
functional operation. Bits 0 to 3 of ``scan_in`` and ``scan_out`` are the
top's chains, and bits ``8p+4`` to ``8p+11`` are chains 0 to 7 of
``u_part<p>``. The chains are stitched by location in the layout flow, with
the spare flops in them, and ordered again once the clock tree is built, in
stretches of 32 flops by falling clock arrival, so that few shift paths
capture later than they launch. Their lengths in run 42 are given below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Flops per chain
     - Output inverted
   * - 0 to 2
     - top
     - 2,345
     - yes
   * - 3
     - top
     - 2,346
     - no
   * - ``8p+4``, ``8p+6``, ``8p+8``, ``8p+10``
     - partition ``p``
     - 715
     - yes
   * - ``8p+5``, ``8p+7``, ``8p+9``, ``8p+11``
     - partition ``p``
     - 716
     - no

The scan flops have an inverted output only, so each flop inverts the bit
that it passes on, and a chain of odd length returns its pattern inverted.
The memory wrappers hold the SRAMs' enables off while ``scan_en`` is high, so
shift never reads or writes a memory, and every clock gate passes the clock
while ``scan_en`` is high.

``scan_en`` changes only between a shift and a capture phase. A change may
follow a rising edge of ``clk`` by up to its input budget, and ``scan_en``
must then be stable for ten functional periods (8.33 ns) before the next
rising edge. The edge before the change still takes the old value. At the
10 ns shift period a change one cycle ahead of its first edge meets the rule.
An at-speed capture therefore holds ``clk`` for ten functional periods after
``scan_en`` falls, before its launch and capture edges 833 ps apart, and again
after ``scan_en`` rises, before the first shift edge. Launch on the last shift
edge is not possible at speed, so at-speed patterns launch on capture. The
layout flow times ``scan_en`` to this rule with a multicycle path of ten
periods, and both sign-off modes hold it constant, so a faster change is not
timed anywhere.

Spare cells
-----------

Both levels carry spare cells for a later change of function in metal alone.
A group holds 15 cells of the regular threshold: one each of ``NAND2x1``,
``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``,
``BUFx2`` and ``BUFx4``, two ``INVx1``, two ``SDFHx1`` scan flops and one each
of ``TIELOx1`` and ``TIEHIx1``. The plan gives the reason for each.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Places
     - Reach
   * - ``rld_part``
     - 30 (450 cells, 58.2 um2)
     - a grid of 3 columns and 10 rows over the standard-cell area, between
       the second memory column's halo and the spine edge
     - every register within 13.4 um of a group's centre
   * - ``rld_top``
     - 28 (420 cells, 54.3 um2)
     - 24 along the middle of the spine, 15.99 um apart, and two beside each
       end, 10 um out into the strips
     - every register within 15.3 um of a group's centre

Cells are named ``spare_<g>_<role>``, with the roles ``nand2``, ``nor2``,
``inv0``, ``inv1``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``,
``buf0``, ``buf1``, ``flop0``, ``flop1``, ``tie_low`` and ``tie_high``, and
each group's ties drive the nets ``spare_<g>_low`` and ``spare_<g>_high``.
The inputs of ``nand2``, ``aoi21`` and ``aoi22`` are on the high tie, the
other gates' inputs and the flops' data inputs on the low tie, and every
gate's output is open. Gates and ties are dont_touch in the databases. The
spare flops stand fixed, are clocked from the tree's ungated branch like any
register, take ``scan_en`` on their scan enable and lie in the chains (see
Scan), so a flop taken by a change keeps its clock and its place in the chain
and needs only its data input and its output wired.

A change takes a spare by moving its inputs off the tie net onto the nets it
needs and wiring its output to its loads. The partition's change uses M1 to
M6 and the top's M1 to M7, and the base layers stay. The spares serve a
change of a few gates and registers near a group. They cannot serve a change
that needs a long new path (several buffers in a row, for example into an
SRAM input across the partition), a new clock gate, a register on a gated
clock or a cell that no group holds, and such a change needs new base layers.
A change in a partition is made once and reaches all four instances.

Changes of function in metal
----------------------------

A change of function after tape-out keeps the base layers and changes the
wiring alone, on spare cells. The frozen design stays as it is, so that make
rebuilds the taped-out databases, and the change is a folder of its own under
``eco/`` with the parts below. Release 1.3's change, the worked case, stands
in its own commit (a07c37e); release 1.4 folds it into the RTL and keeps the
spare groups free. Its folder ``eco/irq_mask/`` and the scripts, configuration
and digests that it uses stay in the tree outside the build and CI, and run at
that commit.

- Patches to a copy of the RTL, the model and the benches, which make applies
  (``make eco-tree``), and cases of their own under ``tests/cases/``. The new
  tests must fail on the frozen RTL.
- Digests of the taped-out layout, checked before anything else, so that the
  patch is drawn on the masks that were made.
- A patch list: each spare taken, each tap named by its driving pin, and each
  connection, with the reasons. It is derived from the patched RTL
  resynthesized, whose changed registers' cones are matched against the
  frozen netlist by random simulation (``scripts/eco_derive.py``), and
  checked the same way before layout.
- A script on the rebuilt database that applies the list, routes only the
  touched nets while every other net, the clock's and the supplies'
  included, is held as fixed wiring, and writes the final database, GDS,
  timing reports and views like the flow's last stage.
- A sign-off configuration of its own with the same locked limits, a
  ``[frozen]`` table against the start and goals of no cell added, removed or
  moved and no net rerouted beyond the patch list's count.

A spare keeps its name when it is taken, since sign-off reads a renamed spare
flop as a cell removed and one added to the clock tree. A taken spare flop's
QN net already drives the next flop of its chain, so it is tapped, and the
flop stays in its chain.

Release 1.3 is the worked case. The status registers stand in the spine at y
117 to 152 um, so the patch takes 8 flops and 32 gates from spare groups 5 to
10 beside them. Each stream gets a flop that holds configuration bit 5 from
the apply strobe to the configuration event, through a multiplexer, since a
spare flop has no clock gate, and a mask flop that loads on that event. Bit 5
of the head item has no net in 1.2, so it is rebuilt from the queue's read
multiplexer, its empty flag and the link stage's bit. ``irq`` is rebuilt from
the eight interrupt flops and the four masks, and 1.2's cone is left without
a load. The 91 touched nets were routed with no violation in about 13 s, and
sign-off proved the netlist equal to the patched RTL resynthesized, with the
cells, fill, clock tree, pins and M8 and M9 unchanged (the record on the
interrupt mask by a metal-only ECO gives the cones, the spares and the
figures).

What sign-off left out
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Left out or estimated
     - Run
   * - DRC
     - The deck ran on a sample of windows, 36 of the partition's 180 and
       172 of the top's 858. Markers in rules that stock ASAP7 blocks also
       break (16,871 in 11 rules in the partition, 133,858 in 15 rules at the
       top) are not judged.
     - 26
   * - LVS
     - ASAP7 has no device deck, so the GDS's metal and vias were traced to
       the cells' pins and no device was extracted. The top traced the
       partitions to their pins only.
     - 26
   * - DRC and LVS
     - The SRAMs have no layout and were taken as their LEF pins.
     - 26
   * - RTL comparison
     - 24 of the partition's 18,216 compare points and 5 of the top's 29,633
       rest on 64 random runs of 20,000 cycles rather than a proof. The
       comparison runs with ``scan_en`` at 0, and the chains are covered by
       the shift simulation through every chain.
     - 26
   * - SRAM views
     - Typical only, so power, IR drop and the memories' timing are
       estimates.
     - every run
   * - Power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out.
     - 26

Hand-off views
--------------

``make handoff`` collects the views of both levels from their routed
databases in ``build/handoff/``.

Release 1.3's views came from its ECO's own hand-off (``make eco-handoff``
at commit a07c37e). Release 1.4's and 1.5's are those of ``make handoff`` on their commits; 1.5's
partition views are 1.4's files.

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
the ten views of ``rld_part`` with the digests of the release 1.4 build in
``runs/partition_views_1.4.sha256`` (``make partition-digests`` writes the list), and every pin of both levels
with the digests of the 1.4 build in ``runs/pins_1.4.sha256``
(``make pin-digests``): the PINS sections of
both routed DEF files and the abstract's pins, without the antenna figures,
which follow the partition's inside. It fails on any difference and names
the pin.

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
more than its budget in any placement. In run 26 flat setup is +22.0 ps at SS
and flat hold +11.9 ps at FF (+25.7 ps at SS) in functional mode, shift setup
+7.48 ns, and every port lies within its 1.0 budget in all four placements,
the least spare 188.9 ps late and 11.7 ps early. The worst flat hold lies
inside the partitions, as in the partition's own timing.

The top's flow keeps the budgets itself: the partition's timing views carry
the time that its inside needs, not the budgets, so its layout stages bound
every path between a top register and a partition pin to the pin's budget
less 40 ps, and the path through a partition's scan output to the port to
560 ps. These bounds stay in the flow; the delivered constraints do not
carry them.
