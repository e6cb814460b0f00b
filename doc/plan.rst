Leland-RLD plan
===============

Leland-RLD is a four-stream ORC integer RLE v2 decoder in ASAP7 at 1.2 GHz
(833 ps). One partition design, ``rld_part``, decodes one stream. It is
hardened once and placed four times around the spine of ``rld_top``, which
steers the 256-bit ingress to the partitions and merges their output onto the
512-bit egress. The ports and the behaviour seen at them are specified in the
Leland-RLD interface document. This document is the specification of the
design behind the ports, with its floorplan, clocking and the derivation of
its main sizes.

Levels, clock and modes
-----------------------

========= ============ ========================================================
Level     Module       Instances
========= ============ ========================================================
top       ``rld_top``  one
partition ``rld_part`` ``u_part0`` south-west (R0), ``u_part1`` north-west (R0),
                       ``u_part2`` south-east (MY), ``u_part3`` north-east (MY)
========= ============ ========================================================

There is one clock, ``core_clk``, created on the port ``clk`` at both levels.
The mode ``func`` runs it at 833 ps (1.2005 GHz, the grade of release 1.4)
with ``scan_en`` at 0, and the mode ``shift`` at 10 ns with ``scan_en`` at 1.
Uncertainty is 30 ps for setup and 8 ps for hold in both. Releases 1.0 to 1.3
are the 1.06 GHz grade, whose ``func`` period is 943 ps.

Internal conventions
--------------------

Every module takes ``clk`` and an active-high synchronous reset ``rst``,
except the two level tops, which take ``rst_n``. Positions in the stream
buffer are byte addresses of 14 bits: bits 12:0 address the 8 KB buffer and
bit 13 tells one lap from the next, so that a full buffer is told from an
empty one. A word pointer is a position's bits 13:3 (11 bits), its bank is
bits 4:3 and its row bits 12:5. Value indices are 12 bits. The run queue entry
is the packed struct ``run_t`` of ``rld_pkg``.

Partition pipeline
------------------

Ingress (``rld_ingress``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The input register P1 holds every ingress port. A data beat in P1 is written
in the same cycle to row ``write_row`` of all four banks, word ``j`` of the
beat to bank ``j``, and ``write_row`` advances. The ingress write always wins
its banks, so no read is granted in that cycle. A last beat also writes a
packet-queue entry holding its row and byte count. A configuration token
writes a packet-queue entry holding the configuration byte, and no row. The
written position ``write_pos`` (rows written times 32) tells the skim unit how
far the buffer is filled.

Packet queue (``rld_packet_queue``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen entries of flops, with three pointers: the ingress writes, the skim
unit completes, and the reorder read retires. An entry holds its kind (packet
end or configuration token), the end row and byte count (0 to 32), the
configuration byte, and, once the skim unit completes it, the value index at
which the item stands and an error bit. The packet-queue credit returns to
the spine only when the reorder read retires the entry, so the queue bounds
every packet and token between ingress and egress.

Skim unit (``rld_skim``)
~~~~~~~~~~~~~~~~~~~~~~~~

The skim unit walks the run headers of the stream in order. It fetches four
consecutive words, one from each bank, in one grant, which covers a header of
up to 22 bytes at any byte offset. For each header it decides the run's
encoding, width, length, the varint lengths of a delta header, the patched
base fields, the byte position where the run's data starts, and the total
length of the run. It writes one ``run_t`` into the run queue
(``fakeregfile_64x64``, 64 entries) and allocates the run's value indices from
a running 12-bit counter. The run queue counts as full while the skim unit is
3,072 or more values ahead of the reorder read, which keeps every index in
flight unambiguous in 12 bits.

A run is queued only when every byte of it lies below ``write_pos`` and, if
its packet end is known, below that end. The packet end is known once the
packet-queue entry at the skim pointer is a packet end. When the position
reaches that end, the skim unit completes the entry with the current value
index and moves to the first byte of the row after the end row, where the
next packet starts. A run or header that crosses the end, a patched-base
header whose gap width plus patch width exceeds 64, or a varint longer than
10 bytes, sets the error bit of the packet's entry. The skim unit then skips
to the packet end. A configuration token at the skim pointer sets the sign
mode for the runs that follow, and is completed with the current value index.

The skim unit reports its position (``skim_pos``), the byte position of the
next header, to the row freeing logic.

Run dispatch (``rld_dispatch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher reads the run queue in order into a holding register and hands
each run to the first lane that can take it. A lane takes a run while idle,
and takes its next run while its current run is still being decoded, so that
it can fetch the next run's first words before the current one ends.

Decode lanes (``rld_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``N_LANES`` lanes (three) decode one run each. A lane fetches 64-bit words
through the lane-to-bank crossbar, keeps them in a window of at least 128 bits,
and unpacks one value per cycle: it extracts the value's bits (big-endian
within the byte stream, as ORC packs them), zigzag decodes it in signed mode,
adds a patch above the data width and the base for patched base, or
accumulates the delta. A patched-base lane keeps a second cursor on the patch
list, which lies after the run's data, and reads patch entries as the values
reach them. A fixed delta (width code 0) needs no data fetch.

Each value is written to the reorder buffer at its index. A lane reports its
current run's first index (its age) and the word pointer of the next data word
it will fetch (its cursor).

Lane-to-bank crossbar (``rld_bank_xbar``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank takes one access a cycle. A lane's request register, the
arbitration and the SRAM address form one cycle: the request leaves a flop in
the lane, the arbiter grants it combinationally, and the address and enable
reach the bank's pins in the same cycle. The read data returns the next
cycle. Arbitration per cycle:

1. An ingress write takes all four banks.
2. Otherwise the skim unit takes all four banks if it has waited two cycles.
3. Otherwise each bank goes to the oldest lane that requests it. A lane's age
   is the index of its oldest value not yet written, counted from 512 below
   the reorder read index, so a run that the read has already entered still
   counts as the oldest.
4. The skim unit takes all four banks if no lane requested any of them.

Row freeing (``rld_row_free``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row is freed once the oldest unfinished run's data cursor and the skim
unit have both passed it. The freeing limit is the least, counted from the
freed pointer, of ``skim_pos``, the cursor of every lane with a run, and the
start of the run in the dispatcher's holding register. While the holding
register is empty and the run queue holds runs, the limit does not move. A
lane cursor that lies behind the freed pointer (a lane stepping back to its
held run's first word) counts as distance zero, so freeing stops rather than
wrapping. Rows below the limit's row are freed one a cycle, each returning a row
credit on ``in_credit``.

Reorder buffer (``rld_reorder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four ``fakeregfile_128x64`` macros hold a window of 512 values from the read
index: value ``i`` goes to macro ``i mod 4``, row ``(i / 4) mod 128``. A lane
may write index ``i`` only when ``(i - read) mod 4096 < 512``. When two lanes
address one macro in a cycle, the older lane wins, by the age of the
crossbar's rule. A bitmap of
512 flops marks written entries and is cleared as they are read.

The read side sends up to two values a cycle in index order against egress
credits, watching the packet-queue entry at the retire pointer:

* a configuration token whose index equals the read index is sent as an item
  with ``out_config``, and retired;
* a packet end at index ``e`` stops the read at ``e``: the last value before
  it is sent with ``out_last`` (alone if it is the odd one), and the entry is
  retired;
* a packet end whose index equals the read index, with no value left to send,
  is sent as an item with ``out_count`` 0 and ``out_last`` (an empty packet, or
  an end that the skim unit completed after the packet's values had left).

A read and a write never meet on one row of a macro, because a row is read
only after it is written and written again only after it is read.

Egress register
~~~~~~~~~~~~~~~

The output register drives ``out_*``. The partition holds 8 egress credits,
one spent for each item, and returned by ``out_credit``.

Top pipeline
------------

Ingress (``rld_ingress_steer``, ``rld_credit_counter``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input register R1 at the south edge takes a beat when ``s_axis_tvalid``
and ``s_axis_tready`` are high. The station S1 beside the south pair's ingress
pins drives ``u_part0`` and ``u_part2``, and the station S2 after it drives the
north pair. A beat becomes ``in_data``, ``in_last`` and ``in_bytes`` (the count
of TKEEP on a last beat, else 32). The first beat of a configuration packet
becomes a token with its byte 0, and the packet's other beats are dropped.

Each partition has two credit counters in the spine, 256 rows and 16
packet-queue entries, decremented when a beat is accepted and incremented by
``in_credit`` and ``in_token_credit``. ``s_axis_tready`` is a register. Outside
reset, in the cycle after edge ``e`` it is high exactly when every partition
has at least two free rows and two free entries, counting the beats accepted up to edge ``e-1`` and the
credits returned to the spine, with a beat accepted on edge ``e-1``, still in
R1 and not yet counted, taken as one row and one entry whatever it holds. The
two are for the beat that may be accepted on edge ``e`` while the register is
loaded and the beat that its value admits. With the egress held, a partition
therefore takes 255 or 256 rows and 15 or 16 packet ends and configuration
tokens before the ingress stops.

Egress (``rld_egress_link``, ``rld_egress_fifo``, ``rld_packer``, ``rld_egress_arbiter``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's ``out_*`` is registered at the spine, the south pair's
through one more station on the way north, and enters a FIFO of 8 items,
which returns one ``out_credit`` for each item that leaves it. A packer per
stream builds 512-bit beats of up to eight values and closes a beat at eight
values or at ``out_last``. An item of no value with ``out_last`` closes the
held beat, or makes an empty beat with TLAST if none is held. A configuration
item waits at the packer until the stream's earlier beats have been
transferred, and then applies its enables and clears. A round-robin arbiter
sends whole beats from the four packers into the output register at the north
edge.

The FIFO keeps its empty flag and the control field of its oldest item (the
value count, last, error and configuration bits) in registers of their own,
loaded ahead from the count and from the next entry or the arriving item
(release 1.4). The packer's enables and beat valid and the arbiter's grant
then start at a register, since the path from the FIFO's read select through
the packer and the grant back to the pop is a loop that takes no register.

Status and reset (``rld_status``, ``rld_reset_pipe``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``stat_done`` and ``stat_error`` are set when a TLAST beat is transferred, and
cleared by configuration items. ``stat_busy`` is the OR of the stream's beats held
in R1 and the stations, its outstanding credits, its open data packet (first
beat accepted, last beat not), the partition's ``st_busy``, and the stream's
egress link, FIFO and packer. The open packet keeps the stream busy between
the beats of a packet of which the partition and the packer hold nothing, such
as one whose runs so far were all dropped by an error.
Status and ``irq`` are registered at the north edge, in the strip beside their ports (from release 1.4; in
releases 1.2 and 1.3 they stood in the spine at y 117 to 152 um, between the south pair's egress queues and the
packers).
From release 1.3 on, configuration bit 5 masks a stream's pending interrupts from ``irq`` (see
Interrupt mask).

``rst_n`` is registered at the south edge and pipelined in three stages to
the spine's registers, and in two to each partition's pin, which the
partition registers once more, so every register of both levels enters and
leaves reset on the same edge. The ingress and egress enables take ``rst_n``
from the pin, so that ``s_axis_tready`` and ``m_axis_tvalid`` fall on the edge
that first samples it low.

Floorplan
---------

The partition's core is 92.1 x 178.2 um (run 9), its long edge on the spine.
In the west placement the four banks stand in one column on the west edge and
the run queue and the four reorder macros in a second column beside them, run
queue to the south, every macro with its pins toward the spine. Both columns
are centred in height, so the strips above and below them stay narrow. The
logic region between the second column and the spine edge holds the ingress
register and the write steering to the south, the lanes and the crossbar in
the middle, and the reorder read and output register to the north. All
signal and clock pins sit on the spine edge on M4 and M6, from south to north
in the order ingress, clock, reset, credits and status, scan, egress. The
east pair is mirrored about a vertical axis, which keeps every pin's height.

The top's die was 224.4 x 395.6 um around the first partition outline of
92.1 x 184.1 um (run 6), and 224.4 x 383.7 um around the outline of run 9
(run 10) with a spine of 40.164 um, widened from the 20 um of the first
estimate after early global-route trials outside the flow (see the runs'
record on the spine width). In release 1.1 the die is 212.328 x 383.67 um
(81,463.9 um2), with a spine of 28.068 um, strips of 8.64 um (south) and
8.862 um (north) and a gap of 9.768 um between the pairs: global-route trials
run as stages of the flow traced the crowding of a narrower spine to the edge
pins that escaped over the partitions, and the edge pin rows now stand within
the spine (see the runs' record on the area of the top). The partitions sit at
the four corners on their 0.192 um grid, the west pair as drawn and the east
pair mirrored. Ingress, clock, reset and scan pins are on the south edge and
egress, status and ``irq`` on the north edge, each row on every second free
track of M5 and M7 and centred on the clock. The top routes signals up to M7
in its own area only: M7 over each partition is an obstruction to its router,
since each level is extracted alone.

The top's cells stand in the spine. At the placement density of 0.55 the
spine's rows took about 5,050 um2 of the top's 5,850 um2 in release 1.1, and
the rest spread into the strips and the gap, up to 66 um from the spine, where
their nets made 16% of the top's wire. In release 1.2 the gap keeps its rows
only within the spine, since nothing beside the spine there connects to a pin
of the gap, the strips' rows farther than 24 um from the spine are blocked
softly to global placement, so that a clock or repair buffer can still be put
there, and the spine is placed at a density of 0.60, which the global-route
trials of the flow route with no overflow and no forecast violation (see the
runs' record on spare cells, the top's placement and hold).

Clock
-----

``clk`` enters at the south edge centre. The top's tree is to run a trunk to
the die centre and balanced branches from there to the four partition clock
pins at the middle of each spine edge, the south and north port registers and
the rest of the spine, so that the port registers at both edges sit within 30
ps of their mean at every corner. Inside a partition one tree serves the
registers and the memories' clock gates. Synthesis infers clock gates on
registers with enables, and each memory wrapper gates the macro's clocks by
its enables.

The partition's tree (run 9) has about 700 buffers, 172 ps of latency at SS
and 26 ps of skew, and its port registers sit within 10 ps of their mean.
The top's tree (run 10) runs from the south port to a buffer near the die
centre and splits south and north. It is balanced against the partitions'
internal latency, which their routed timing views carry, and its 902 port
registers at both edges sit within 12.4 ps of their mean at SS and 12.1 ps at
FF.

Test
----

Full scan, with eight chains a partition and four at the top. The flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement. The scan flops have an inverted output only, so the
chains invert along their length. The memory wrappers hold the macros'
enables off while ``scan_en`` is high, and every clock gate passes the clock
while it is high. The layout flow's constraints leave ``scan_en`` free, so
that shift paths are timed and repaired; the sign-off modes hold it by case
analysis.

Once the top's and the partition's trees are built, and before their hold
repair, each chain keeps its flops and its ends but is ordered again in
stretches of 32 consecutive flops by falling clock arrival. A shift path
within a stretch then never captures later than it launches, and only the
path into each stretch keeps a skew to repair. The order by location alone
joined registers on distant branches of the tree, behind different clock
gates, and left 7.3 ps of hold at FF at the top in release 1.1.

Spare cells
-----------

Both levels carry groups of spare cells, so that a change of a few gates and
registers can be made in metal alone. Each group holds 15 cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Cell
     - Reason
   * - 1 each
     - ``NAND2x1``, ``NOR2x1``
     - the basic inverting gates, from which any small function is built
   * - 2
     - ``INVx1``
     - the netlists' most used cell at both levels
   * - 1 each
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - the kit's inverting complex gates of three and four inputs that the
       flow allows; with an inverter each gives one of the netlists' ``AO21``,
       ``AO22``, ``OA21`` and ``OA22`` gates
   * - 1
     - ``XOR2x2``
     - parity and compare, the drive that the partition's netlist uses
   * - 1 each
     - ``BUFx2``, ``BUFx4``
     - the buffers that both final netlists use most, for hold padding and a
       longer wire; the flow's dont_use list bars the kit's delay cells
   * - 2
     - ``SDFHx1``
     - the design's scan flop, most used at both levels
   * - 1 each
     - ``TIELOx1``, ``TIEHIx1``
     - the constants that hold the spare inputs, and that a change can take

Every cell is of the regular threshold (R), the one that both netlists use
most. The partition's 30 groups stand on a grid of 3 columns and 10 rows over
its standard-cell area, which lies between the second memory column's halo
and the spine edge over the whole height (60.7 x 178.2 um), so every register
has a group within about 14 um. The top's 28 groups stand 24 along the middle
of the spine, 16 um apart, and two beside each end, 10 um out into the
strips: at the north end for the egress merge, status and ``irq``, and at the
south end for the ingress steering and the configuration. Every register of
the top then has a group within about 16 um. The spares take 58 um2 of the
partition's core (0.35%).

A spare gate's inputs are tied, the NAND2 and the AOI gates' to the high tie
and the others' to the low tie, and its output is open. Gates and ties are
marked dont_touch, so that repair and the ECO stage leave them alone. The
spare flops stand fixed but are not dont_touch, since a dont_touch flop stops
the tree builder. They are ordinary sinks of the tree on its ungated branch,
their data input is tied low, their scan enable is ``scan_en`` and their scan
input comes from the chain, so they shift in shift mode like every other scan
flop. The spares are created and the chains stitched in one stage, after the
first global placement, so that the repair that follows buffers ``scan_en``
over the spare flops too, and the chains keep their counts and stay balanced
within one flop.

Interrupt mask
--------------

Release 1.3 adds ``irq_mask``, configuration bit 5, in metal alone on release
1.2's routed top, with the spare cells that 1.2 placed. The partition returns
the whole configuration byte to the top and is untouched, and no port, pin or
budget changes. The RTL, model and testbench of 1.2 stay frozen: the change is
a patch to a copy of them (``eco/irq_mask/``), from which the new top is
resynthesized for equivalence and the testbench runs.

In the RTL the mask is a register a stream, loaded from bit 5 of the
configuration value on the configuration event, the edge on which the
enables and clears of the same packet act, so that a packet that clears a
pending interrupt and unmasks its stream never shows ``irq`` for a cycle.
``irq`` takes the OR of the pending interrupts whose stream is not masked.
Synthesis of 1.2 kept no copy of bit 5, since nothing read it, so the patch
needs two flops a stream: one holds bit 5 from the apply strobe to the
configuration event, and one is the mask.

In the layout the patch takes 8 spare flops and 32 spare gates from groups 5
to 10 of the spine (y 87.7 to 167.7 um), which stand beside the status
registers and the egress queues' read multiplexers. The groups beside the
north end were meant for this logic, but placement put the status registers
230 um south of them, so they stay free. The spare flops are on the
ungated branch of the tree, so the bit 5 hold register takes its enable as a
multiplexer (an AOI22 with the apply strobe and its inverse) in place of the
clock gate that the resynthesized RTL uses. 1.2 has no net for bit 5 of the
head item, which synthesis merged with the packer's offset, so it is rebuilt
from the two halves of the queue's read multiplexer, the queue's empty flag
and the link stage's bit, which 1.2 has as nets. The mask register reuses
the two gates that 1.2's enables use for ``config_event | rst`` and
``~config_event | rst``, so it takes a single OAI22. The patch list
(``eco/irq_mask/patch_list.txt``) names every spare taken, every tap by its
driving pin and every connection, and gives the reasons.

The ECO script checks that the rebuilt start equals 1.2's top by its DEF and
GDS digests, applies the list, routes the patch's nets alone with every other
net held as fixed wiring, and writes the final database, GDS, reports and
views like the flow's last stage. Sign-off compares the result with the start
(base layers, clock tree, pins, pin order, outline and ports unchanged, only
M1 to M7 and their vias changed) and proves its netlist equal to the patched
RTL resynthesized.

From release 1.4 on the mask is part of the RTL, the model and the testbench,
exactly as the patches gave it, and both levels are laid out anew. The patches,
the patch list and the ECO's layout scripts stay in release 1.3's commit, from
which that release builds.

Speed grade of release 1.4
--------------------------

Release 1.4 runs ``core_clk`` at 833 ps with the corners, uncertainties,
derates and port delays of release 1.3, so every cycle loses 110 ps while the
top's output registers keep 303 to 333 ps after the mean clock arrival and
its input register 423 ps. No register or station is added on a loop or on
the ingress hops, and the cycle counts of every path stay as they were, so
the ingress bound (write on the fourth and fifth edge), the one-cycle lane
request, the credit loops and the workload figure are unchanged.

The loops that take no register are a lane's word fetch and bit offset, the
skim unit's header chaining with its own short-run length, the bank
arbitration with the SRAM address, the credit loops, the egress FIFO's read
select through the packer and the arbiter's grant back to the pop, and the
ingress hops R1 to S1, S1 to S2, S2 to the north pair's P1 and P1 to the bank
write with its clock-gate enable. A lane's run preparation is feed-forward and
has three cycles for its length product. At 833 ps the partition meets its
loops by placement and sizing alone. At the top, the FIFO's empty flag and
the control field of its oldest item became registers (see Egress), and the
status, interrupt and egress control registers are held at their north-edge
ports while the cells are spread, since they also feed logic inside and were
placed beside it. The top's layout stages ask 20 ps more of every functional
output than the constraints give, because its output budgets count from the
one register nearest the mean clock arrival, and another choice of that
register moved the ports' slack by up to 11 ps.

The partition's port budgets give the outside 550 ps on every functional
port (see Budgets). The top's grid has M8 and M9 at half the pitch of release
1.3, 10 um, since at 833 ps the north end draws more and its drop lay on the
last stretch of M9 to the bumps and on M7 north of the last M8 strap; an M8
pair now lies over the north strip. The bump model is unchanged. With the
outlines fixed, the partition's utilization may rise to 60% with spares, the
routability limit at this outline, and a partition that needs more is a miss.

Budgets
-------

Partition budgets count from the mean clock arrival at the partition's own
registers. The first budgets gave the outside 60% of the period on every
port (566 ps), and 2 ns of the 10 ns period on the scan ports in shift mode.
Every data port is registered on both sides, so the outside path is a flop in
the spine and its wire to the pin. The scan ports are the exception: the top
passes ``scan_in`` from its south edge straight to the partitions and
``scan_out`` straight back.

The first flat timing run (run 11) put 82 port timings outside these
budgets. The spine's station S2 reaches the north pair's ``in_data`` up to
586 ps after the partitions' mean clock, and the north pair's scan chains see
the top's 2 ns scan budget plus about 300 ps of wire. At the fast corner the
top's registers are clocked about 26 ps before the partitions' registers, so
``scan_in`` arrives up to 1.4 ps before the partitions' mean clock. The
budgets were then set as below, each met by the one partition netlist, and
held through release 1.3.

Release 1.4 keeps the top's port delays in picoseconds, so the partition's
inside loses the 110 ps of the shorter cycle. In release 1.3's flat timing the
outside of every functional port used at most 431 ps (the north pair's
``in_data``), and at most 377 ps on the outputs (``out_last``). At 833 ps the
ingress budget of 650 ps left the input register P1 a window of 153 ps less
its setup, the 5% derates on a clock of about 175 ps and its hold at FF with
the 10 ps aim, which the repair could not fit (run 33). Every functional port
now gives the outside 550 ps, at least 119 ps over what release 1.3's top
used, and the top's layout stages bound its paths to the partition pins to
510 ps. The shift budgets are unchanged.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Late (ps)
     - Early (ps)
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_bytes``, ``in_config``
     - both
     - 550 (650 in releases 1.0 to 1.3)
     - 0
   * - ``scan_in``
     - shift
     - 2,500
     - -20
   * - ``scan_in``
     - functional
     - no setup check
     - -20
   * - ``scan_out``
     - shift
     - 2,500
     - 0
   * - every other port
     - both
     - 550 (566 in releases 1.0 to 1.3)
     - 0

The partition's timing views carry the time that its inside needs, not these
budgets, so the top's flow would keep the budgets only by chance. Release 1.2
found three ways to lose them: the station S2 between two nets of two pins
each, which placement left beside S1 with its whole way to the north pair
after it; the north pair's scan outputs, which no functional timing sees; and
the ingress credit counters, which stand at the south end of the spine, beside
``s_axis_tready``, and took the north pair's credit returns across the die.
The top's layout stages therefore bound every path between a top register and
a partition pin to the pin's budget less 40 ps, read from the partition's own
constraints (510 ps from release 1.4), and the path from a partition's clock pin through its scan output
to the port to 560 ps. The station S2 is held half-way between each bit's pins
on the west pair while the cells are spread. The delivered constraints and
sign-off's are unchanged, and flat timing judges the budgets.

In functional mode ``scan_en`` is 0, so every scan flop takes its data input
and ``scan_in`` reaches no register. Its setup check is then false at both
levels and only its hold check stays. The equivalence of each level's layout
netlist with the RTL, run with ``scan_en`` at 0, shows that ``scan_in``
reaches nothing there.

Timing exceptions
-----------------

Both sign-off modes hold ``scan_en`` by case analysis, at 0 in ``func`` and
at 1 in ``shift``. The layout flow runs a third mode of its own, with
``scan_en`` free, so that the shift paths are repaired too. Beyond that the
constraints hold the exceptions below and no others.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
     - Proof or assertion
   * - setup false from ``scan_in``
     - both levels, ``func``
     - with ``scan_en`` at 0 every scan flop takes its data input, so
       ``scan_in`` reaches no register; its hold check stays
     - sign-off's equivalence of each level's layout netlist with the RTL,
       with ``scan_en`` at 0, in which ``scan_in`` reaches nothing; the top's
       crossing entry for ``scan_in`` into the partitions rests on the same
       proof
   * - setup false to ``scan_out``
     - top, ``func`` and the flow's mode
     - outside shift ``scan_out`` carries no result and nothing outside
       samples it (Leland-RLD interface, Port timing)
     - ``shift`` times it with its full budget, and the shift simulation of
       every chain samples it only with ``scan_en`` at 1
   * - multicycle of 10 periods on ``scan_en``, hold on the launching edge
     - both levels, the flow's mode only
     - ``scan_en`` changes only between shift and capture, and must then
       settle for ten functional periods before the next clock edge
       (Leland-RLD interface, Port timing)
     - the shift simulation drives ``scan_en`` by that rule, with a change
       halfway through the shift, and asserts it at every rising edge

The worst ``scan_en`` paths in the flow's mode, on the routed layouts of runs
18 and 21, have 7,688 ps of setup slack at SS in the partition and 7,071 ps at the
top, and 35.5 ps and 38.3 ps of hold slack at FF.

Sizes and margins
-----------------

Ingress bound
~~~~~~~~~~~~~

A beat accepted on edge ``t`` is in the input register R1 after ``t``. The
station S1 holds it after ``t+1`` and the south partitions' P1 after ``t+2``,
and the bank write takes place on edge ``t+3``. The north pair is reached
through S2 one edge later, so its write takes place on edge ``t+4``. Both are
within the bound of five cycles. Nothing after acceptance can stall, because
the spine counts credits at acceptance.

Credits and queues
~~~~~~~~~~~~~~~~~~

=================== ======= ====================================================
Resource            Entries Reason
=================== ======= ====================================================
row credits         256     one per stream-buffer row, counted at acceptance
packet-queue        16      one per packet end or token between ingress and egress
run queue           64      the macro's depth
egress credits      8       covers the credit loop of at most 7 cycles
egress FIFO         8       one entry per egress credit
reorder window      512     four macros of 128 rows
=================== ======= ====================================================

The egress credit loop runs from the partition's output register through the
spine's input register and, for the south pair, one station into the FIFO,
then from the FIFO read through a credit register and the station back to the
partition's counter: at most 7 cycles, so 8 credits sustain an item every
cycle. The packet queue holds entries from ingress to egress, about 20 cycles
for an empty packet, so 16 entries limit only streams of packets shorter than
a beat or so.

Outline
~~~~~~~

The nine macros of a partition cover 4,167 um2. The partition's synthesized
cells with scan flops come to about 4,000 um2, and clock tree, repair and the
SRAM hold buffers add 10 to 25% by routing, so about 4,900 um2. At the target
utilization of 56% the core is then 16,200 um2, or 90 x 180 um. The bank
column is 168 um tall and the second column 162.4 um, so a core 180 um tall
holds both with rows to spare at their ends. The first placement gave a core
of 92.1 x 184.1 um, which routed at 54.4% (run 8) with 5,003 um2 of cells and
taps. From that figure the core is 92.1 x 178.2 um (16,417 um2), which routes
at 56% (run 9).

The top's die holds two partitions side by side with a spine of about 20 um
between them, and two above each other with a gap of at most 10 um and a strip
of at most 10 um at the south and north edges, about 200 x 390 um.

Power and IR drop
~~~~~~~~~~~~~~~~~

The block draws about 330 mW at the typical corner: the macros' clock energy
of 1.345 pJ an edge plus the specified 3.5 mW for each single-port and 2.5 mW
for each two-port macro come to about 66 mW a partition ungated, and registers,
trees and logic to about 60 mW for the whole block. That is about 4.5 W/mm2.
The static drop limit of 3% on each rail is shared as 0.8% inside the
partition, fed at its M6 supply pins, and 2.2% at the top, fed at the bumps,
since the two drops add. The bumps are taken at a 40 um pitch for each rail,
VSS offset by 20 um in both directions, each modelled as the M9 points under a
16 um pad. These figures are estimates until sign-off's power and ir checks
have run.

Memories
--------

========================== ======================= ==== ======= ==========================
Use                        Macro                   Each Total   Size (um)
========================== ======================= ==== ======= ==========================
stream buffer bank         ``fakeram_256x64``      4    16      16.72 x 42.0
run queue                  ``fakeregfile_64x64``   1    4       8.36 x 28.0
reorder buffer             ``fakeregfile_128x64``  4    16      8.36 x 33.6
========================== ======================= ==== ======= ==========================

Each macro stands behind a wrapper (``rld_sram_256x64``, ``rld_regfile_64x64``,
``rld_regfile_128x64``) that gates its clocks by its enables through the clock
gate wrapper ``rld_clock_gate`` and holds its enables off while ``scan_en`` is
high. The project's models of the three macros have the LEF's pins. A read
returns the row's data after the clock edge that samples the address. The
single-port bank returns the old data on a write. A two-port macro that reads
and writes one row on one edge returns the old data.

Testbench workload
------------------

The workload run drives all four streams at once and measures the decoded
values per lane and cycle. It is fixed here before it is measured. Each
stream sends 12 data packets of 1,024 values each, after one configuration
packet: streams 1 and 3 are signed and streams 0 and 2 unsigned. The runs of
a packet are drawn with these shares:

============= ======== ================ ===================================
Encoding      Runs     Length (values)  Widths
============= ======== ================ ===================================
short repeat  25%      3 to 10          1 to 3 bytes
direct        35%      32 to 512        4 to 20 bits
patched base  15%      128 to 512       data 8 to 16 bits, 1 to 8 patches
delta         25%      32 to 512        0 (fixed) to 12 bits
============= ======== ================ ===================================

A run that would pass the packet's 1,024 values is cut to fit: a short repeat
cut below three values is sent as a direct run, and a delta run cut to one
value as a fixed delta. Values are drawn uniformly over their width (signed
values over the signed range). A patched-base run has a base of 1 to 5 bytes,
its patches at distinct positions drawn uniformly, a patch width drawn from
the ORC widths of at most 24 bits that keep data and patch within 64 bits,
and the least patch gap width that holds its widest gap. A delta run's delta
base is drawn from 1 to 2 to the power of the larger of its width and 4, with
either sign, and its base from -2^31 to 2^31 when signed, else from the
run's length times 2 to the power of (that larger width plus one) up to
2^40, so that falling runs stay above zero.

The workload is exactly the generated case ``workload``: the case generator
``model/gen_cases.py`` draws it from seed 101, and the bytes outside TKEEP
from seed 9000. The source presents the case's beats in their recorded order,
one beat of each stream in turn while each has beats left, each as soon as
``s_axis_tready`` allows, with no idle cycle, and the egress is always ready.
The figure belongs to that case set and that source: the same beats in
another order, or with idle cycles at the source, give another figure. The
case comes to 1.24 compressed bytes a value, so the four streams together need
about 8 bytes of the ingress's 32 a cycle at the goal of 0.55 values a lane
and cycle (6.6 values a cycle for twelve lanes). The window starts at
the first egress beat and ends at the last, and the figure is the values sent
divided by twelve lanes and the cycles of the window.

The partition's own testbench replays stream 0 of the same cases at its own
ports, with the ingress to itself and each egress credit returned in the
cycle after its item. Its figure, the values over three lanes and the cycles
from the first data item to the last, is higher than in the block, where four
streams share the ingress, and its activity gives the partition's power at
sign-off. That power is therefore above a partition's share of the block's
workload.
