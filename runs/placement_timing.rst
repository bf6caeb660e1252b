Placement timing
================

The first placement of the landed RTL missed the clock by 3.05 ns in ``func`` at the slow corner, with ideal clocks. The flow then ran no setup repair before the clock tree, and ``repair_design`` had left long nets on ``sg13g2_buf_1`` fanout trees with slews of 1.3 to 1.9 ns. The worst paths ran from the BIST's expected-data registers to its mismatch flags, across the die to the macros' read registers::

    u_core.u_bist.check_expected[2]$_DFF_P_/Q   0.21 pF   slew 1.29   1.19
    fanout7551/X (sg13g2_buf_1)                 0.31 pF   slew 1.93   2.92
    ...
    u_core.u_bist.mismatch[5]$_DFF_PN0_/D                            12.08
    slack (VIOLATED)                                                 -3.05

Two changes were tried on the next RTL, which measured 435,082 um2 of cells. A setup repair with ideal clocks after detailed placement (``flow/place.tcl``) met the clock with 0.10 ns to spare in 15 seconds. Timing-driven global placement alone gave 0.78 ns. The flow keeps both: timing-driven global placement, and the repair as a hook that finds little left to do. A global route of the timing-driven placement with the adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 had no overflow, and Metal2 was the fullest layer at 14%.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slack (ns)
     - TNS (ns)
     - Hold slack (ns)
     - Cell area (um2)
   * - no repair, first RTL
     - -3.049
     - -11.648
     - -0.409
     - 574,606
   * - setup repair
     - 0.099
     - 0
     - -0.414
     - 498,896
   * - timing-driven placement
     - 0.778
     - 0
     - -0.353
     - 494,807

Slack is from ``make report-place`` (``func``, slow corner, placement parasitics). Hold is not repaired before the clock tree, so its figures only show the spread. The first row comes from different RTL and is not a like-for-like comparison. The output bus (``out_data`` against the forwarded ``out_clk``) is timed with an ideal forwarded clock here, and its slack will move once the tree and the output pad's clock path are in.

Scan stitching after global placement is known to work on this platform with timing-driven placement off. Stitching is not in the flow yet, so ``GPL_TIMING_DRIVEN`` must be checked again when it comes.
