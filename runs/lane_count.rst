Lane count
==========

Runs 1 and 2 synthesized ``rld_part`` at the slow corner with scan-ready
flops kept as written and clock gates inferred, once with three lanes and
once with two. The partition's estimate is 26,000 cells.

=========== ======= =========================
``N_LANES`` Cells   Distance from 26,000
=========== ======= =========================
3           27,875  +1,875
2           22,267  -3,733
=========== ======= =========================

Three lanes come nearer the estimate, so ``N_LANES`` stays at 3. A lane is
about 5,450 cells, the skim unit about 3,500 and the rest of the partition
about 7,500. The runs were made on the RTL of the lane and skim commits, and
the partition's later units moved the count to 27,857 (run 5's synthesis).
