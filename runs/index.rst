Runs
====

Each row is one run of the flow from committed files. Slack is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks before the clock tree, with scan
flops, clock gates, 5% derates and the setup uncertainty in. Area is the
placed standard-cell area with taps. The records beside this table give the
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
