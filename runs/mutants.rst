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

============ ============== ================ =========================
Level        All modules    Control logic    Run
============ ============== ================ =========================
``rld_top``  26 of 30       19 of 20         after the widened cases
``rld_part`` 24 of 30       19 of 20         after the widened cases
============ ============== ================ =========================

The partition still misses the first bar by two. Each survivor was traced to
the behaviour it changes:

============================================== ===================================================
Survivor                                       Effect
============================================== ===================================================
``rld_part.sv`` ``st_busy`` terms stuck at 0   none at the top's ports: the spine's own credit
                                               counters cover every accepted beat until the
                                               partition frees or retires it
``rld_regfile_128x64.sv`` macro write enable   none: the wrapper's write clock gate still takes
stuck at 1                                     the true enable, so no write edge reaches the macro
``rld_dispatch.sv`` reset value of the end     none: the value is used only before the first run,
index, bit 5                                   when the distance ahead is far below its limit
``rld_lane.sv`` extract mask compare, bit 3    none: ``15 < x`` equals ``15 < (x ^ 8)`` for every
                                               7-bit ``x``
``rld_skim_window.sv`` fill distance, bit 0    speed only: the skim unit fetches a word early
                                               and finds nothing new (fill and long runs about 2%
                                               slower)
``rld_dispatch.sv`` end index, bit 9 stuck     speed only: the skim unit is held 2,560 values
at 1                                           ahead of the read instead of 3,072
============================================== ===================================================

The three that change no output are not proved so by sign-off, which gives
up after about a minute, and stay counted as survivors. The two that change
only speed would need a throughput bound for the long-run and fill cases,
which the specification does not state. The miss stays listed in
``signoff/pending`` until a test catches them.
