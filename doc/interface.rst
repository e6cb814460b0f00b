Leland-RLD interface
====================

Leland-RLD decodes four ORC integer RLE v2 streams. Compressed bytes arrive
on a 256-bit AXI4-Stream slave, tagged by stream in TDEST, and the decoded
64-bit values leave on a 512-bit AXI4-Stream master. Stream ``s`` is decoded
by partition ``u_part<s>``. This document states what is seen at the ports of
``rld_top`` and of the partition ``rld_part``, fully enough to verify the
block from its ports. Release 1.4 is the 1.2 GHz grade, with ``clk`` at 833 ps;
releases 1.0 to 1.3 are the 1.06 GHz grade at 943 ps, with the same behaviour
at every port apart from the interrupt mask of release 1.3.

Top ports
---------

All ports are synchronous to ``clk``. There is no asynchronous input.

================== ===== ===== ==================================================
Port               Dir   Width Use
================== ===== ===== ==================================================
clk                in    1     core clock, 833 ps (func), 10 ns (shift)
rst_n              in    1     synchronous reset, active low
s_axis_tvalid      in    1     ingress beat valid
s_axis_tready      out   1     ingress ready (registered)
s_axis_tdata       in    256   ingress bytes, byte ``b`` in bits ``8b+7:8b``
s_axis_tkeep       in    32    valid bytes, contiguous from byte 0
s_axis_tlast       in    1     last beat of a packet
s_axis_tdest       in    2     stream number
s_axis_tuser       in    1     the packet is a configuration packet
m_axis_tvalid      out   1     egress beat valid
m_axis_tready      in    1     egress ready
m_axis_tdata       out   512   decoded values, value ``k`` in bits ``64k+63:64k``
m_axis_tkeep       out   64    valid bytes, in whole 8-byte values
m_axis_tlast       out   1     last beat of an output packet
m_axis_tdest       out   2     stream number
stat_busy          out   4     stream has work in the block
stat_done          out   4     sticky, a data packet of the stream has completed
stat_error         out   4     sticky, a packet of the stream had an error
irq                out   1     interrupt, level
scan_en            in    1     scan shift enable, 0 in functional mode
scan_in            in    36    scan chain inputs
scan_out           out   36    scan chain outputs
================== ===== ===== ==================================================

``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's four chains, and bits
``8p+4`` to ``8p+11`` are the eight chains of partition ``p``. In the RTL the
scan outputs are driven low, and the chains are stitched in the layout flow.
``scan_en`` must be 0 in functional operation.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's port registers. Every
input is driven by a BUFx4_ASAP7_75t_R and every output loads 5 fF.

=========================== ================ ================ =================
Ports                       func input (ps)  func output (ps) shift (ps)
=========================== ================ ================ =================
``rst_n``, ingress, ready   380              470              as func
egress                      380              470              as func
``stat_*``, ``irq``                          500              as func
``scan_en``, ``scan_in``    380                               2,000
``scan_out``                                 not timed        2,000
=========================== ================ ================ =================

In functional mode ``scan_out`` carries no result, so only its hold is timed.
Shift runs at 10 ns.

``scan_en`` is static within a shift or capture phase and changes only
between them. A change may follow a rising edge of ``clk`` by up to the input
budget, and must then be stable for ten functional periods (8.33 ns) before
the next rising edge of ``clk``. The edge before the change still takes the
old value. At the 10 ns shift period a change one cycle ahead of its first
edge meets the rule. An at-speed capture therefore holds ``clk`` for ten
functional periods after each change of ``scan_en``.

Ingress
-------

The ingress follows AXI4-Stream. A beat is transferred on a rising edge where
``s_axis_tvalid`` and ``s_axis_tready`` are both high. Beats of different
streams may be interleaved in any order. The bytes of stream ``s`` are the
bytes of its beats in order, with byte 0 of a beat first.

* TKEEP must be contiguous from byte 0. Only a beat with TLAST set may be
  partial. TKEEP of a beat without TLAST is ignored and all 32 bytes are taken.
* A last beat may have TKEEP zero. It ends its packet and adds no byte.
* TUSER must be equal on every beat of a packet. The block takes it from the
  first beat of each packet of the stream.
* A data packet (TUSER 0) holds whole ORC integer RLE v2 runs. The first byte
  of the packet is the header of a run, and no run crosses the end of its
  packet.
* A configuration packet (TUSER 1) sets the stream's configuration. Only byte
  0 of its first beat is read. If the first beat has no valid byte, byte 0 is
  taken as zero. The other bytes and beats are discarded.

The decoder reads each run as the ORC specification describes it (Apache ORC
Specification v1, section "Integer Run Length Encoding, version 2"): short
repeat, direct, patched base and delta, runs of 1 to 512 values of up to 64
bits. In signed mode the short repeat and direct values and the delta base
value are zigzag decoded. The delta base (the second varint of a delta header)
is always zigzag decoded, and a delta width code of 0 means a fixed delta with
no delta bits. A patched-base value is the base plus the data value with its
patch placed above the data width, and a patch whose position lies at or
beyond the run's length is ignored. Patch bits that would land above bit 63
are dropped. Each patch list entry takes the next width of the ORC width table
at or above the patch gap width plus the patch width. The patch is the entry's
low bits, as many as the patch width, and the gap is the bits above them, of
which only the lowest eight are read. A patch list of length 0 applies no
patch. A patch list that ends on a continuation entry (gap 255, patch 0)
applies no further patch, and an entry with gap 0 that follows a patch ends the
list; one that follows a continuation entry applies its patch 255 values past
the previous patch. A delta run of one value gives its base value alone,
whatever its width code.

Configuration byte
~~~~~~~~~~~~~~~~~~

=== ================== ===== ====================================================
Bit Field              Reset Effect
=== ================== ===== ====================================================
0   signed             0     decode the stream's later data packets as signed
1   done_irq_enable    0     the done of a later data packet raises ``irq``
2   error_irq_enable   0     the error of a later data packet raises ``irq``
3   clear_done         0     clear ``stat_done[s]`` and its pending interrupt once
4   clear_error        0     clear ``stat_error[s]`` and its pending interrupt once
5   irq_mask           0     the stream's pending interrupts do not raise ``irq``
                             (release 1.3 on; reserved and ignored before)
7:6 reserved           0     ignored
=== ================== ===== ====================================================

A configuration packet acts on every data packet of its stream that follows
it, and on none before it. The sign mode changes exactly at the packet
boundary where the configuration packet stands. The interrupt enables, the
mask and the clears take effect after the TLAST beat of every earlier data packet of the
stream has been sent on the egress, and before the TLAST beat of any later
one. A clear therefore never removes a done or an error of a later packet, and
always removes those of earlier packets. This holds whether or not any data
packet follows the configuration packet.

Egress
------

The egress follows AXI4-Stream. Once ``m_axis_tvalid`` is high, the beat and
its sidebands stay unchanged until the transfer, except under reset.

Each data packet of stream ``s`` gives one output packet with TDEST ``s``. Its
values are the packet's decoded values in order, eight to a beat, value ``k``
of a beat in ``m_axis_tdata[64k+63:64k]``, starting at ``k = 0``. Every beat of
the output packet holds eight values except the last, which holds the rest and
has TLAST set. TKEEP has 8 bytes set for each value present, contiguous from
byte 0. A data packet with no value gives one beat with TKEEP zero and TLAST.
A configuration packet gives no egress beat.

The beats of one stream leave in order. The order of beats between streams is
free: the egress takes whole beats from the four streams in round robin among
those ready, so the verification compares each stream on its own.

Errors
~~~~~~

A packet has an error when a run header or run crosses the packet's end, when
a patched-base run has a patch gap width plus patch width above 64, or when a
delta header's varint has no last byte within 10 bytes. A varint whose tenth
byte is its last is read, and its bits above bit 63 are dropped. The values of
the runs before the faulty run are sent. The faulty run and the rest of the
packet are dropped, the output packet ends there with TLAST, and
``stat_error[s]`` is set with it. Decoding resumes at the next packet.

Status and interrupt
--------------------

=========== =============================================================================
Output      Behaviour
=========== =============================================================================
stat_busy   high while the stream has an accepted beat whose output has not all been sent, and
            from a configuration packet's acceptance until its enables, mask and clears
            take effect
stat_done   set when the TLAST beat of a data packet of the stream is sent
stat_error  set when the TLAST beat of a data packet with an error is sent
irq         high while any stream has a pending done or error interrupt that its mask lets through
=========== =============================================================================

A data packet whose TLAST beat is sent while its stream's
``done_irq_enable`` is in force leaves a pending done interrupt, and a packet
with an error sent while ``error_irq_enable`` is in force leaves a pending
error interrupt. A pending interrupt stays until a ``clear_done`` or
``clear_error`` of the stream removes it with the status bit. The enables in
force at a packet's end decide its interrupt, so a later configuration never
raises one for an earlier packet.

While the configuration in force for stream ``s`` has ``irq_mask`` set, the
stream's pending interrupts stay pending but do not raise ``irq``. The mask
changes neither ``stat_done``, ``stat_error`` nor the pending state, and a
clear still removes them. A later configuration with ``irq_mask`` clear lets
what is still pending raise ``irq`` again. Each configuration packet sets the
mask anew, as it sets the enables, and the mask changes together with the
enables and clears of its packet, so a packet that clears a pending
interrupt and unmasks its stream never shows ``irq`` for a cycle. The mask
exists from release 1.3 on, made in metal on that release's top, and is part
of the RTL from release 1.4 on. In earlier releases bit 5 is reserved.

The status bits and ``irq`` are registered, and show a transfer's effect at
most 4 cycles after that transfer. A configuration packet's enables, mask and
clears take effect at the status outputs and ``irq`` at most 64 cycles after the later of its last beat's
acceptance and the TLAST transfer of the stream's previous data packet. A data packet keeps ``stat_busy``
high from its first beat's acceptance until its TLAST beat is sent, whether or not anything of it is held in the
block between its beats. ``stat_busy`` falls at most 16 cycles after the stream's last egress beat, once the
stream has no accepted input left. The rows of an error packet's dropped remainder count as accepted input until
its partition returns them, one a cycle after the packet's end, so ``stat_busy`` can fall later than 16 cycles
after the TLAST beat, the more so when error packets follow one another.

Throughput
----------

Each run is decoded by one lane, which produces the values of a direct run
at one value a cycle whatever their width. A data packet that holds a single
direct run of up to 512 values leaves the egress at 0.95 values a cycle or
more, counted as its values over the cycles from its first beat to its last
inclusive, when its partition holds no other work and no data beat of its
stream arrives until its last beat has been sent. Data beats arriving in that
time slow the run, because each one takes all four banks of the partition for
a cycle. Such a packet needs only one egress beat in eight
cycles. The bound holds while a beat of the packet, once ready, waits at most
three cycles in a row at the egress, where cycles in which the egress is
stalled and cycles in which it sends another stream's beat count alike: the
stream alone with stalls of up to two cycles at a time meets it, and so do
three other streams sending with the egress always ready. Three other
streams sending with the egress ready two cycles in four do not.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. The shortest reset is one
cycle: a single edge at which ``rst_n`` is sampled low resets the whole block.
Every register of both levels enters and leaves reset on the same edge, three
edges after the edge that samples ``rst_n``.

* ``s_axis_tready`` is low in the cycle after the first edge that samples
  ``rst_n`` low, and stays low until 4 edges after the first edge that
  samples ``rst_n`` high. Outside that interval, ``s_axis_tready`` in the cycle
  after edge ``e`` is high exactly when every partition has at least two free
  stream-buffer rows and two free packet-queue entries, counting the beats
  accepted up to edge ``e-1`` and the credits returned to the spine, with a
  beat accepted on edge ``e-1`` counted as one row and one entry whatever it
  holds. With the egress held, a partition therefore takes 255 or 256 rows
  and 15 or 16 packet ends and configuration tokens before the ingress stops.
* ``m_axis_tvalid`` is low in the cycle after the first edge that samples
  ``rst_n`` low and stays low until the block has new output.
* A reset discards every beat, value, status bit and configuration in the
  block. The first beat of each stream after a reset must start a packet.

Shared resources
----------------

Where requests meet on one resource inside the block, the outcome is fixed as
below. None of these choices is visible in the decoded values or their order
within a stream, only in timing.

================================== ==========================================================
Requests that meet                 Outcome
================================== ==========================================================
ingress write and any read on a    the write takes all four banks of its partition; reads
stream-buffer bank                 wait a cycle
skim fetch and lane reads          the lanes win bank by bank, oldest lane first; the skim
                                   unit takes all four banks when no lane asks, and after
                                   two cycles of waiting takes them regardless
two lanes on one bank              the lane whose oldest unwritten value is older wins
two lanes on one reorder macro     the older lane writes; the other holds its value a cycle
read and write of one row of a     never happens: a row is read only after it is written and
reorder macro                      written again only after it is read; the macro model
                                   returns the old data
configuration against packets in   in stream order, as the ingress section states
flight
egress beats of several streams    round robin among the streams with a beat ready; the
                                   order between streams is free
one partition's buffer full        ``s_axis_tready`` falls for all four streams
================================== ==========================================================

Partition ports (``rld_part``)
------------------------------

Every port of ``rld_part`` is registered inside the partition, and the spine
registers the other end, so no combinational path crosses the partition edge.
The partition's parameters keep their defaults where it is placed.

================= ===== ===== ===========================================================
Port              Dir   Width Use
================= ===== ===== ===========================================================
clk               in    1     core clock
rst_n             in    1     reset from the spine's reset pipeline, active low
in_valid          in    1     a beat or a configuration token
in_data           in    256   beat bytes, byte ``b`` in bits ``8b+7:8b``, or the configuration byte in bits 7:0
in_last           in    1     last beat of a data packet
in_bytes          in    6     valid bytes of a last beat, 0 to 32
in_config         in    1     the transfer is a configuration token
in_credit         out   1     one stream-buffer row freed
in_token_credit   out   1     one packet-queue entry freed
out_count         out   2     values in ``out_data``, 0 to 2
out_data          out   128   value 0 in bits 63:0, value 1 in bits 127:64
out_last          out   1     the item ends a data packet
out_error         out   1     with ``out_last``, the packet had an error
out_config        out   1     the item is a configuration token, byte in ``out_data[7:0]``
out_credit        in    1     one egress FIFO entry freed in the spine
st_busy           out   1     the partition holds work
scan_en           in    1     scan shift enable
scan_in           in    8     scan chain inputs
scan_out          out   8     scan chain outputs
================= ===== ===== ===========================================================

Ingress transfers: a data beat (``in_valid``, not ``in_config``) takes one
stream-buffer row, and a last beat also takes one packet-queue entry. A
configuration token (``in_valid`` and ``in_config``) takes one packet-queue
entry and no row. The spine starts with 256 row credits and 16 packet-queue
credits for each partition and sends only what its credits allow. The
partition takes every transfer on the edge that samples ``in_valid`` high.
``in_bytes`` is read only on a last beat, ``in_last`` and ``in_bytes`` are
ignored on a configuration token, and while ``in_valid`` is low the other
ingress inputs are ignored.

Egress items: an item is present in a cycle where ``out_count`` is nonzero or
``out_last`` or ``out_config`` is set. Items leave in stream order. A
partition starts with 8 egress credits and sends an item only with a credit,
and the spine returns one on ``out_credit`` for each item that leaves its FIFO.
An item with ``out_count`` 0 and ``out_last`` set ends a packet whose values
have already been sent. A configuration item has ``out_count`` 0 and
``out_last`` low. Because ``out_credit`` is registered, a credit returned in
one cycle can be spent on an item presented two cycles later at the earliest.

Throughput
~~~~~~~~~~

The single-run bound of the block holds at the partition's ports too. A data
packet that holds a single direct run of up to 512 values leaves the partition
at 0.95 values a cycle or more, counted as its values over the cycles from its
first item with values to its last item inclusive, when the partition holds no
other work, no data beat arrives until its last item has been presented, and
the spine returns each egress credit in the cycle after the item that it
frees is presented.

Busy
~~~~

The partition holds work in a cycle when one of the following is true,
counting the transfers taken up to the edge that starts the cycle and the
credits and items presented up to the end of the cycle:

* a row credit or a packet-queue credit has been taken and not returned,
* an egress item is owed, which is a value to be sent once every byte of its
  run has been taken, the end of a data packet once its last beat has been
  taken, and a configuration item once its token has been taken,
* an egress item is presented in the cycle.

``st_busy`` is registered, and in every cycle it shows whether the partition
held work in the cycle before. A transfer taken on edge ``t`` raises
``st_busy`` from the cycle after edge ``t+1``. When the work runs out,
``st_busy`` falls one cycle after the last credit is returned or two cycles
after the last item is presented, whichever is later.

The rows of an error packet's dropped remainder are returned after the
packet's end item has been presented, one a cycle, so ``in_credit`` and
``st_busy`` can go on after that item.

A packet can leave the partition without work before its last beat arrives,
when every run received so far has been decoded and sent and its rows are
free, or when its runs so far were dropped by an error, so ``st_busy`` can be
low inside a packet. The spine's ``stat_busy`` stays high meanwhile, because
the spine counts the stream's data packet as open from its first beat's
acceptance until its last beat's.

Reset
~~~~~

``rst_n`` is registered once inside the partition, so its registers are reset
on every edge that follows an edge that samples ``rst_n`` low. The spine's
registers on the partition ports are reset on the same edges. A reset
discards every transfer, credit and item in the partition.

* From the second cycle after the first edge that samples ``rst_n`` low,
  ``in_credit``, ``in_token_credit``, ``st_busy``, ``out_count``,
  ``out_last``, ``out_error`` and ``out_config`` are low until the partition
  has new work. In the cycle before, they can still
  show work from before the reset, which the spine's registers discard.
* After the first edge that samples ``rst_n`` high, the partition holds 256
  free rows, 16 free packet-queue entries and 8 egress credits. A transfer can
  be presented in the cycle that follows that edge and is taken on the next
  edge. The first data beat after a reset must start a packet, and the spine
  returns no egress credit for items sent before the reset.
