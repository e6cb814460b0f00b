Mutants
=======

Sign-off plants one mutant at a time in the RTL and runs the bench. Its bars
are 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control
logic. The first runs after the bench passed caught 25 of 30 at the top and 23
of 30 in the partition. The cases were then widened (every encoding and width
on every stream, bursts that fill every partition's buffer, error packets
through every packet-queue entry, slow ingress at packet ends), which caught
the packet queue's error bit, the error interrupt enable of stream 3 and the
gap-255 patch continuation.

The partition then stood at 24 of 30 with six survivors. One of them, a
constant bit in the skim window's fill distance, makes the skim unit see one
more written word than there is. While it waits at the written edge it then
fetches the same unwritten words again and again (3,255 grants a partition in
a fill burst, against 13), and each fetch takes all four banks from the lanes.
It changes no value, so the bench caught it only once a throughput bound was
stated. The interface now states that a packet of one direct run of up to 512
values, decoded alone, leaves at 0.95 values a cycle or more, and the ``fill``
run leads every stream's burst with such a packet of 64-bit values, followed by
a configuration packet of 640 beats so that no data beat reaches the partition
while the run is decoded. The bench prints the slowest of the four as
``single_run_values_per_cycle``::

    stream 2 packet 0: 512 values in cycles 180 to 684, 1.0139 values a cycle
    stream 0 packet 0: 512 values in cycles 3716 to 4220, 1.0139 values a cycle
    FIGURE single_run_values_per_cycle 1.0139

With the mutant the same packets leave at 0.56 values a cycle and the run
fails. The bound sits 6% below the measured 1.014, which leaves room for a
header fetch or a bank conflict now and then but not for a lane that loses a
cycle in four.

============ ============== ================ ================================
Level        All modules    Control logic    Run
============ ============== ================ ================================
``rld_top``  26 of 30       19 of 20         after the widened cases
``rld_part`` 24 of 30       19 of 20         after the widened cases
``rld_top``  26 of 30       19 of 20         with the single-run bound
``rld_part`` 25 of 30       19 of 20         with the single-run bound
``rld_part`` 26 of 30       19 of 20         with the partition's own bench
============ ============== ================ ================================

The partition still misses the first bar by one. The five survivors were
traced through the RTL, and the port traces (``s_axis_tready``, status,
``irq`` and every egress beat, cycle by cycle) of all twelve bench runs were
compared with and without each of the three sequential ones:

========================================= ====================================================
Survivor                                  Effect
========================================= ====================================================
``rld_part.sv`` the OR of the ingress,    none at the ports. Each removed term implies a row
row and queue terms stuck at 0 in         or packet-queue credit not yet returned, and the
``st_busy``                               spine's credit counters keep ``stat_busy`` high one
                                          cycle longer than ``st_busy`` would, south and north.
                                          Port traces identical in every run.
``rld_regfile_128x64.sv`` ``wen_in`` of   none. The write clock gate still takes the true
reorder macro 3 stuck at 1                enable, so no write edge reaches the macro without
                                          it.
``rld_dispatch.sv`` reset value of        none. The value is read only before the first run
``index_end`` 32 instead of 0             after a reset, when the read index is 0 and a lead
                                          of 32 is far below 3,072. Port traces identical.
``rld_lane.sv`` lane 0 extract mask,      none. The compare is ``15 < x``, which holds exactly
bit 3 of the width inverted               when bits 6:4 of ``x`` are not all zero.
``rld_dispatch.sv`` bit 9 of the run's    timing only. When the run's last index has bit 9
end index stuck at 1                      clear its end is taken 512 too high, so the skim
                                          unit stops 2,560 to 3,071 values ahead of the read
                                          instead of 3,072. Values and order are unchanged.
                                          ``s_axis_tready`` shifts by a few cycles in the two
                                          encodings runs (13,761 cycles against 13,744).
========================================= ====================================================

The last one is the only survivor that any input can show at the ports, and
only as a shift of ``s_axis_tready`` by a few cycles, which the interface
leaves free because room in a partition depends on its internal freeing
point. A throughput bound tight enough to see 0.1% would not be a
specification. The four others change no port in any cycle but are not proved
so by sign-off, which gives up after about a minute, and stay counted as
survivors. The miss stays listed in ``signoff/pending``.

Partition bench
---------------

The ``st_busy`` survivor shows only at the partition's own ports, so the
partition now has a second bench, ``tb/rld_part_tb.sv``, which takes the
spine's place. It keeps the row, packet-queue and egress credits, returns
egress credits after a random delay of up to 13 cycles (with stalls of 100 to
600 cycles in two runs), and checks every item, credit and the ``st_busy``
rule that the interface now states for the partition. Its nine runs take the
per-stream content of the block's cases and add a hold case, a packet-queue
fill and a reset case. Sign-off runs it as an ``[[extra_bench]]`` of
``signoff/rld_part.toml``, and the nine runs take about 3 s together.

In the hold run the partition keeps 40 beats of a 512-value run for 600
cycles with nothing to decode. The mutant drops ``st_busy`` there, and it also
raises ``st_busy`` a cycle late after the first transfer of any run, so every
run of the new bench fails with it. Sign-off's run with both benches
(``build/partbench/run``)::

    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
    14,all,caught,rld_part_tb.test=part_reset,"rtl/rld_part.sv:301: 'ingress_busy | rows_busy | queue_busy' stuck at 0, in the logic of st_busy"

Four survivors are left: the write enable of reorder macro 3, the reset
value of ``index_end`` and the lane's extract mask change no port in any
cycle. The end-index bit moves only credit returns. With it the partition
bench's encodings run returns its credits in other cycles and ends at cycle
32,806 instead of 32,730, with every item and ``st_busy`` unchanged. The
interface states no timing for ``in_credit`` or ``in_token_credit``, and a
bound set to see a 0.2% delay would be set for that mutant alone.

An extra bench does not count at a release. Sign-off notes
``all: 83.3% by the design's own bench alone, which is what binds at a
release``, so the release bar was still missed by one.

The partition's bench as its main bench
---------------------------------------

For the release the partition is judged on ``tb/rld_part_tb.sv`` alone. Run 19
tried the nine runs on their own first and caught 25 of 30: the partition
bench catches the ``st_busy`` mutant, but not the skim window's refetch
mutant, which only the top's single-run bound had caught. The interface now
states that bound at the partition's ports as well (Partition ports,
Throughput), and two runs were added:

* ``part_single`` presents twelve packets, each one direct run of 512 values
  (widths 1 to 64, unsigned and signed), each on an idle partition with every
  egress credit returned in the cycle after its item. It fails a packet that
  leaves below 0.95 values a cycle and prints the slowest as
  ``single_run_values_per_cycle`` (1.0000). With the refetch mutant the wide
  packets leave at 0.7496 values a cycle.
* ``part_workload`` replays stream 0 of the workload with prompt egress
  credits, checks every item and gives the activity for power. Alone, the
  partition decodes it at 0.6093 values a lane and cycle, above the 0.5566
  that it reaches inside the block, where four streams share the ingress.

Sign-off's mutant check with the eleven runs (run 20, release bars)::

    PASS  mutants      2 of 2 items passed, 1180 s
    all: 26 of 30 caught (1 others proved equivalent)
    control: 19 of 20 caught (1 others proved equivalent, 1 set aside)

Coverage by the partition bench alone is 99.6% of lines and of branches.
The survivors, each run against all eleven runs on sign-off's mutant build:

========================================= ====================================================
Survivor                                  Effect
========================================= ====================================================
``rld_regfile_128x64.sv`` ``wen_in`` of   none in any cycle. The write clock gate takes the
reorder macro 3 stuck at 1                true enable, so the pin differs only while
                                          ``scan_en`` is high, which sign-off holds at 0.
``rld_dispatch.sv`` reset value of        none. It is overwritten by the first run and never
``index_end``                             reaches the lead of 3,072 values. No run's cycle
                                          count changes.
``rld_lane.sv`` lane 0 extract mask,      none. The compare holds exactly when bits 6:4 are
bit 3 of the width inverted               not all zero. No run's cycle count changes.
``rld_dispatch.sv`` bit 9 of the run's    credit timing only. The skim unit stops up to 512
end index stuck at 1                      values early, and ``part_encodings`` ends at cycle
                                          32,806 instead of 32,730 with every item unchanged.
                                          The interface states no timing for ``in_credit``.
``rld_bank_xbar.sv`` bit 1 of the skim    timing only (control). The skim unit no longer takes
unit's wait count stuck at 0              the banks after two cycles of waiting. Cycle counts
                                          move both ways (``part_long`` 9,847 against 9,672,
                                          ``part_stall`` 6,071 against 6,559) with every item
                                          unchanged. The interface states the arbitration
                                          outcome, but no port shows it cycle by cycle.
========================================= ====================================================

The top keeps its own bench, which caught 26 of 30 of the top's mutants and
19 of 20 in control in run 20, as before. Its five survivors were traced on
sign-off's own mutant build with every top port logged in every cycle, in the
twelve runs and in ten extra cases of legal input (single-stream runs of tiny
runs, the ``delta_varints`` content of two and four streams on one stream,
packets paused between their first and second beat):

========================================= ====================================================
Survivor                                  Effect
========================================= ====================================================
``rld_lane_funnel.sv`` bit 6 of the       none. The bit reaches a field only for a step of 62
shift stuck at 1 in the last funnel       to 64 bits that starts 1 to 3 bits into a word, and
level (``u_part2``, lane 1)               fields that wide are 64 bits wide and byte-aligned,
                                          so the extract mask always drops it.
``rld_row_free.sv`` the hold candidate    timing only. A row is freed a cycle early or late
never counts as nearest (``u_part0``)     when every lane is idle as a run enters hold. In the
                                          twelve runs only two ``in_credit`` returns of
                                          partition 0 move. With two streams' content on one
                                          stream, 4 of 1,010 ingress beats were accepted up to
                                          6 cycles earlier or 1 later, with every value and
                                          its order unchanged; the interface leaves that
                                          timing free.
``rld_part.sv`` the busy terms but the    none at the top's ports. The spine's credit
reorder's stuck at 0 (``u_part3``)        counters keep ``stat_busy[3]`` high for as long.
                                          The partition bench catches it.
``rld_age_order.sv`` bit 4 of the         none seen. It can reorder an idle lane against a
origin stuck at 0 (``u_part0``)           busy one for a cycle, where the order is free; it
                                          did so in 10 cycles of the twelve runs with every
                                          port unchanged.
``rld_reorder.sv`` macro 1 read without   none at the top (control). Only ``out_data`` bits
its ready flag (``u_part0``)              that carry no value change (the upper half of a
                                          one-value item), which the packer never reads.
========================================= ====================================================

Not checked: the long-run and short-run figures of the ``long_runs`` and
``short_runs`` runs still have no stated bound, and the single-run bound is
measured on direct runs only. Patched-base runs with many patches
decode below one value a cycle (0.89 for 20 patches in 512 values), so the
bound does not cover them.
