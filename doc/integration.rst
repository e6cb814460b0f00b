Leland-RLD integration notes
============================

This document is for the chip team that places ``rld_top``. The ports and
their behaviour are specified in the Leland-RLD interface document, and the
design behind them in the Leland-RLD plan.

Clock and reset
---------------

``clk`` is the only clock, 943 ps in functional mode and 10 ns in scan shift,
and enters at the south edge on the spine. The block has no asynchronous
input and no clock-domain crossing. ``rst_n`` is synchronous and active low,
timed as an input with 380 ps of input delay. A reset of one cycle is enough,
and ``s_axis_tready`` rises four edges after ``rst_n`` is sampled high.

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

Ports and budgets
-----------------

The top's budgets count from the mean clock arrival at its port registers:
inputs 380 ps, outputs 470 ps, ``stat_*`` and ``irq`` 500 ps, with a driver of
BUFx4_ASAP7_75t_R on every input and 5 fF on every output. Ingress, clock,
reset and scan pins are on the south edge around the spine, and egress,
status and ``irq`` on the north edge.

Scan
----

``scan_en`` selects shift. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the
top's four chains, and bits ``8p+4`` to ``8p+11`` are the eight chains of
partition ``p``. The chains are stitched by location in the layout flow and
invert along their length, because the scan flops have an inverted output
only. The SRAMs are not accessed while ``scan_en`` is high.

Power
-----

The block draws about 330 mW at the typical corner (an estimate from the
macros' views and the plan's register count). Supply reaches the block on
M8 and M9. The static drop was budgeted with bumps on a 40 um pitch for each
rail, VSS offset by 20 um in both directions, each bump taken as the M9
points under a 16 um pad. The top's M9 straps of each rail stand 20 um
apart, and the model places the VDD bump columns over VDD straps, so every
pad covers one strap of its rail. ``make bump-sources`` writes the model
from the routed top, and sign-off's IR drop of the top is fed at it. A
different bump map changes the top's share of the drop, which is 2.2% of the
3% limit.

Layers
------

The partitions route signals up to M6 and the top up to M7, also over the
partitions. M8 and M9 carry power only.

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
outside uses and the flat slack at the slow and fast corners together.

Flat timing
-----------

``make flat-timing`` links both levels' routed netlists, reads each
partition's SPEF under its instance, and times the block in each mode at the
slow and fast corners with the top's written constraints and the memories'
10% derate. It fails on negative slack, on a register more than 30 ps from
its level's mean clock arrival, and on any partition port whose outside uses
more than its budget in any placement.
