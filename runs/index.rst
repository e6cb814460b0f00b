Runs
====

Each row is one run of the flow from committed files. Setup slack is at the
slow corner (SS, 0.63 V, 100 C) at the stage reached, with ideal clocks
before the clock tree and extracted wires after routing, and with scan flops,
clock gates, 5% derates and the uncertainties in. Sign-off rows give
sign-off's own figures, over both modes and every corner. Area is the
standard-cell area with taps, memories and partitions left out. Trial rows give a figure for each trial, in
the order of their stage column, and their DRC column gives the router's
forecast of the violations that a first detailed routing would leave. The records beside this table give the
cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - rld_part
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 27,875
     - 
     - Lane count
   * - 2
     - rld_part
     - synthesis, ``N_LANES`` = 2
     - 
     - 
     - 
     - 
     - 
     - 22,267
     - 
     - Lane count
   * - 3
     - rld_top
     - global route trial, spine 26 um
     - 
     - 
     - 
     - 40,800
     - 
     - 23,008
     - 
     - Spine width
   * - 4
     - rld_top
     - global route trial, spine 32 um
     - 
     - 
     - 
     - 4,700
     - 
     - 23,008
     - 
     - Spine width
   * - 5
     - rld_part
     - detailed placement
     - -10.5
     - -14.4
     - not run
     - 0 (trial, not kept)
     - not run
     - 29,930
     - 4,770
     - Trial placement
   * - 6
     - rld_top
     - detailed placement, spine 40 um
     - +14.5
     - 0
     - not run
     - 0 (trial, not kept)
     - not run
     - 27,867
     - 5,511
     - Trial placement
   * - 7
     - rld_part
     - final, routed, extracted
     - +18.8
     - 0
     - +11.7 (FF)
     - 0
     - 3
     - 33,205
     - 5,052
     - Partition route
   * - 8
     - rld_part
     - sign-off, from a clean checkout
     - +27.5
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 33,361
     - 5,003
     - Partition route
   * - 9
     - rld_part
     - sign-off, core 178.2 um tall
     - +28.7
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 33,288
     - 5,012
     - Partition route
   * - 10
     - rld_top
     - final, routed, extracted
     - +20.3
     - 0
     - +15.2 (FF)
     - 4 (global), 0 after detailed routing
     - 0
     - 31,717
     - 
     - Top route
   * - 11
     - flat, runs 9 and 10
     - flat timing, both modes, SS and FF
     - +7.1
     - 0
     - +11.9 (FF)
     - 
     - 
     - 
     - 
     - Flat timing
   * - 12
     - rld_part
     - sign-off, new budgets, from a clean checkout
     - +24.0
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 33,349
     - 5,016
     - Full sign-off
   * - 13
     - rld_top
     - sign-off, from a clean checkout
     - +45.6
     - 0
     - +13.1 (FF)
     - 0 after detailed routing
     - 0
     - 33,194
     - 5,790
     - Full sign-off
   * - 14
     - flat, runs 12 and 13
     - flat timing, both modes, SS and FF, port table
     - +16.1
     - 0
     - +12.1 (FF)
     - 
     - 
     - 
     - 
     - Flat timing
   * - 15
     - rld_part
     - sign-off of run 12's layout with the partition's own bench
     - +24.0
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 33,349
     - 5,016
     - Full sign-off
   * - 16
     - rld_top
     - sign-off of run 13's layout with the crossing listed
     - +45.6
     - 0
     - +13.1 (FF)
     - 0 after detailed routing
     - 0
     - 33,194
     - 5,790
     - Full sign-off
   * - 17
     - both levels
     - ``make signoff`` from a clean checkout of c5a088c
     - +24.0 / +45.6
     - 0
     - +12.0 / +13.1 (FF)
     - 0 after detailed routing
     - 0
     - 33,349 / 33,194
     - 5,016 / 5,790
     - Full sign-off
   * - 18
     - both levels, run 17's layouts
     - ECO stage, nothing left to repair; ``scan_en`` paths in the flow's mode
     - +16.1 / +30.2
     - 0
     - +12.1 / +12.9 (FF)
     - 
     - 0
     - 33,349 / 33,194
     - 5,016 / 5,790
     - Release
   * - 19
     - rld_part
     - bench, coverage and mutants with the partition's own bench alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Release
   * - 20
     - both levels
     - clean checkout of f3da2f3 to GDS with the ECO stage; release bars and sign-off at 52a6f4f
     - +24.0 / +45.6
     - 0
     - +12.0 / +13.1 (FF)
     - 0 after detailed routing
     - 0
     - 33,349 / 33,194
     - 5,016 / 5,790
     - Release
   * - 21
     - both levels
     - ``make release`` from a clean checkout of 65ff471 (release 1.0): both levels SIGNOFF PASS under the release bars
     - +24.0 / +45.6
     - 0
     - +12.0 / +13.1 (FF)
     - 0 after detailed routing
     - 0
     - 33,349 / 33,194
     - 5,016 / 5,790
     - Release
   * - 22
     - rld_top
     - global-route trials from a clean checkout of d83adac, 1.0 pin rows, spines of 40.164, 32.1, 28.068, 24.036 and 20.004 um
     - +16.9 / +20.0 / +9.9 / +2.1 / -56.2
     - 
     - 
     - 0 / 0 / 0 / 0 / 767
     - forecast 0 / 0 / 1,307 / 2,095 / 68,788
     - 
     - 
     - Area of the top
   * - 23
     - rld_top
     - global-route trials from a clean checkout of 4394f11, pin rows within the spine, same widths, and one-track rows at 28.068 um
     - +21.5 / +22.7 / -3.5 / -12.1 / -51.2; +32.0
     - 
     - 
     - 0 / 0 / 0 / 0 / 2,229; 0
     - forecast 0 / 0 / 0 / 1,497 / 63,010; 0
     - 
     - 
     - Area of the top
   * - 24
     - both levels
     - 4394f11 to GDS with the ECO stage, spine 28.068 um, own checks, hand-off views, flat timing, sign-off of both levels
     - +24.0 / +80.2
     - 0
     - +12.0 / +7.3 (FF)
     - 0
     - 0
     - 33,349 / 30,916
     - 5,016 / 5,847
     - Area of the top
   * - 25
     - both levels
     - ``make release`` from a clean checkout of 86220db (release 1.1): both levels SIGNOFF PASS under the release bars
     - +24.0 / +80.2
     - 0
     - +12.0 / +7.3 (FF)
     - 0 after detailed routing
     - 0
     - 33,349 / 30,916
     - 5,016 / 5,847
     - Area of the top
   * - 26
     - both levels
     - 410bba4 to GDS with the spare cells, own checks on the final netlists, hand-off views, flat timing and sign-off of both levels (SIGNOFF PASS)
     - +29.4 / +88.6
     - 0
     - +11.9 / +12.2 (FF)
     - 0 after detailed routing
     - 0
     - 33,900 / 32,114
     - 5,085 / 6,012
     - Spare cells, the top's placement and hold
   * - 27
     - rld_top
     - global-route trials from 410bba4 at the spine of 28.068 um, placement densities of 0.55, 0.60 and 0.65
     - +19.5 / +37.3 / +41.8
     - -1,166.0 / -355.4 / -13.1
     - -5.3 / -3.6 / -6.2 (FF)
     - 0 / 0 / 0
     - forecast 0 / 0 / 0
     - 
     - 
     - Spare cells, the top's placement and hold
   * - 28
     - both levels
     - ``make release`` from a clean checkout of 91984a9 (release 1.2): both levels SIGNOFF PASS under the release bars
     - +29.4 / +88.6
     - 0
     - +11.9 / +12.2 (FF)
     - 0 after detailed routing
     - 0
     - 33,900 / 32,114
     - 5,085 / 6,012
     - Spare cells, the top's placement and hold
   * - 29
     - rld_top_irq_mask
     - f38cc12: the interrupt mask's ECO on a copy of run 28's build (routed with 0 violations, 91 nets), own checks, flat timing and sign-off: every check passed but frozen, whose table froze the signal layers
     - +86.4
     - 0
     - +12.3 (FF)
     - none (the touched nets alone)
     - 0
     - 32,114
     - 6,012
     - Interrupt mask by a metal-only ECO of the top
   * - 30
     - rld_top_irq_mask
     - f38cc12 and the frozen table's held layers corrected: the same ECO and own checks, and sign-off of ``rld_top_irq_mask`` (SIGNOFF PASS, 0 cells added, removed or moved, 91 nets rerouted)
     - +86.4
     - 0
     - +12.3 (FF)
     - none (the touched nets alone)
     - 0
     - 32,114
     - 6,012
     - Interrupt mask by a metal-only ECO of the top
   * - 31
     - both levels
     - ``make release`` from a clean checkout of a07c37e (release 1.3): 1.2 rebuilt to its digests, the ECO applied, ``rld_part`` and ``rld_top_irq_mask`` SIGNOFF PASS under the release bars
     - +29.4 / +86.4
     - 0
     - +11.9 / +12.3 (FF)
     - 0 after detailed routing; none in the ECO route
     - 0
     - 33,900 / 32,114
     - 5,085 / 6,012
     - Interrupt mask by a metal-only ECO of the top
   * - 32
     - both levels
     - trial at 833 ps: 67a68df with the period at 833 ps and trial budgets of 500 ps (680 ps on the ingress) in the partition's constraints; the partition to routing, the top through the clock tree
     - -16.3 / -208.1 placed; +0.8 / -49.8 after the tree
     - -185.9 / -78,255.3 placed
     - -13.4 / +5.1 (FF)
     - 
     - 
     - 34,782 / 28,218
     - 
     - The 1.2 GHz speed grade
   * - 33
     - rld_part
     - 67a68df at 833 ps with release 1.3's budgets in picoseconds (650 ps on the ingress, 566 ps elsewhere): hold on the ingress input register missed at FF
     - +0.2
     - 0
     - -4.7 (FF)
     - 
     - 
     - 34,758
     - 
     - The 1.2 GHz speed grade
   * - 34
     - both levels
     - 2aae3bb: budgets of 550 ps, the top's north-edge registers held at their ports, M8 and M9 at half pitch; ``rld_part`` SIGNOFF PASS (renewed with ``--record``); the top placed and routed, its sign-off stopped after power and IR (VSS 1.29%, VDD 1.00%)
     - +21.7 / -87.1 placed, +28.3 routed
     - 0
     - +11.6 / +12.1 (FF)
     - 0 after global routing
     - 0
     - 34,883 / 33,195
     - 5,178 / 
     - The 1.2 GHz speed grade
   * - 35
     - rld_top
     - the egress queue's empty flag made a register (uncommitted step of d0bfa54), placed
     - -56.5 placed
     - -8,006.4
     - 
     - 
     - 
     - 28,853
     - 
     - The 1.2 GHz speed grade
   * - 36
     - rld_top
     - d0bfa54: the queue's head control field in a register as well; placed, routed, own checks, flat timing (one shift miss, ``u_part1/scan_in[0]`` 2.2 ps over its 2.5 ns budget) and sign-off
     - -60.6 placed (-39.5 on register paths), +32.7 routed
     - 0
     - +12.0 (FF)
     - 0 after global routing
     - 0
     - 32,197
     - 
     - The 1.2 GHz speed grade
   * - 37
     - rld_top
     - run 32's top routed with release 1.3's grid, power and IR drop in sign-off with run 34's partition
     - 
     - 
     - 
     - 
     - 
     - 34,411
     - 
     - The 1.2 GHz speed grade
   * - 38
     - rld_top
     - 1a980a1: the multicycle on ``scan_in`` taken back; the top placed and routed, own checks and flat timing (eight ``m_axis_tdata`` ports at up to -5.3 ps flat)
     - -6.0 routed (the partitions' ``scan_in`` in the flow's own mode), +3.4 on the output ports
     - -6.0
     - +12.9 (FF)
     - 0 after global routing
     - 0
     - 35,424
     - 
     - The 1.2 GHz speed grade
   * - 39
     - rld_top
     - 51d0cf5: the ECO stage sizes up the output port paths under 15 ps (164 cells); own checks, flat timing (four ports at up to -8.2 ps, through the delivered constraints' reference) and sign-off (every check passed)
     - +14.2 on the output ports in the flow
     - -7.4
     - +12.9 (FF)
     - 0 after global routing
     - 0
     - 35,424
     - 
     - The 1.2 GHz speed grade
   * - 40
     - both levels
     - 06bf50e: the top's layout stages ask 20 ps more of every functional output; the top placed, routed, own checks, hand-off views, flat timing and sign-off of ``rld_top`` with ``--record``; the partition of run 34
     - +21.7 / +5.1
     - 0
     - +11.6 / +14.0 (FF)
     - 0 after global routing
     - 0
     - 34,883 / 36,107
     - 5,178 / 6,317
     - The 1.2 GHz speed grade
   * - 41
     - both levels
     - ``make release`` from a clean checkout of 73ccebb (release 1.4): ``rld_part`` and ``rld_top`` SIGNOFF PASS under the release bars
     - +21.7 / +5.1
     - 0
     - +11.6 / +14.0 (FF)
     - 0 after global routing
     - 0
     - 34,883 / 36,107
     - 5,178 / 6,317
     - The 1.2 GHz speed grade
   * - 42
     - both levels
     - 51820c4: ``stat_busy`` counts each stream's open data packet; both levels built from an empty folder, the partition equal to release 1.4's, the top placed and routed anew, own checks, hand-off views, flat timing, sign-off of both levels with ``--record`` on ``rld_top``
     - +21.7 / +12.0
     - 0
     - +11.6 / +12.5 (FF)
     - 0 after global routing
     - 0
     - 34,883 / 34,912
     - 5,178 / 6,217
     - stat_busy between the beats of a packet
   * - 43
     - both levels
     - ``make release`` from a clean checkout of 5dc0a56 (release 1.5): ``rld_part`` and ``rld_top`` SIGNOFF PASS under the release bars
     - +21.7 / +12.0
     - 0
     - +11.6 / +12.5 (FF)
     - 0 after global routing
     - 0
     - 34,883 / 34,912
     - 5,178 / 6,217
     - stat_busy between the beats of a packet
