Trial placement
===============

Runs 5 and 6 placed both levels from the RTL of the spine commit, with scan
flops swapped in and stitched, port buffers and repair, and detailed
placement, and reported setup at the slow corner with ideal clocks.

========================= ============== ==============
Figure                    ``rld_part``   ``rld_top``
========================= ============== ==============
cells (with scan)         29,930         27,867
scan flops                5,664          9,285
clock gates               723            1,301
SLVT share                13.0%          10.5%
cell and tap area (um2)   4,770          5,511
core (um)                 92.1 x 184.1   224.4 x 395.6
utilization, placed       52.7%          82.6% (partitions as macros)
WNS (ps)                  -10.5          +14.5
TNS (ps)                  -14.4          0
========================= ============== ==============

Both levels are within 5% of the period, the goal for this stage. The
partition's worst path is inside a lane's run preparation, from the held next
run to the last data word (``prep_last_word``), where synthesis built the
length-times-width product and its sum as a ripple of 20 full adders::

  g_lane[2].u_lane.next_run[43]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    72.8
  _36039_/CON (FAx1_ASAP7_75t_L)                                    146.4
  ...
  _39802_/CON (FAx1_ASAP7_75t_L)                                    853.2
  g_lane[2].u_lane.prep_last_word[10]$_DFF_P_/D                     883.4
  required                                                          872.9
  slack                                                             -10.5

The preparation has three cycles before a lane needs the figure, so the
product can be split over a further stage if the clock tree and routing take
the margin. The top's worst paths are the packers' beat assembly, with 14.5 ps
to spare. The partition core was sized from this placement: 4,795 um2 of cells
and taps and about 500 um2 more for the tree, the SRAM hold buffers and repair
give 56% routed in a core of 92.1 x 184.1 um. Clock tree, routing and hold
were not run.
