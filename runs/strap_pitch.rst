Strap pitch
===========

The pitch of the TopMetal1 and TopMetal2 straps is set by the static drop at peak power. The limit is 1.6% of the slow corner's 1.08 V on each rail, 17.3 mV. The peak is about 0.1 W, which the run took as 40 mW of logic spread over the placed cells by area, 8.7 mW in each macro of the set being scanned (two port accesses of 60 pJ in 72.6% of the cycles at 100 MHz), 3 mW in each macro of the set being written and 5 mW in the output FIFO macro. Set 0 is the scanned set, because it holds the south-west macros, which are farthest from the pads. ``make ir-estimate`` sets these currents on the instances and runs ``analyze_power_grid`` on VDD and VSS at the slow corner, with the ten core supply pads as the only sources.

The straps are 10 um wide, VDD and VSS interleaved, so the drop in the straps scales with the pitch over the width. At 100 um the worst VSS point lay at the north-east corner of the keep-out, at (749, 718) um, just over the limit. The keep-out holds no rails and the south supply pads lie east of it, so the cells beside it and the south-west macros draw their current from one side. At 60 um every point has 44% of margin:

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Worst VDD (mV)
     - Worst VSS (mV)
     - Worst (%)
     - South-west macro, VDD (mV)
     - Average VSS (mV)
   * - 100
     - 16.1
     - 17.5
     - 1.62
     - 8.2
     - 8.8
   * - 60
     - 9.5
     - 9.7
     - 0.90
     - 5.8
     - 6.2

The drop in the ring and the pad joins is about 3 to 5 mV at either pitch, which the rows next to the ring show. The rest fell from about 13 mV to 6 mV, close to the 100/60 ratio. At 60 um the straps cover a third of TopMetal1 and TopMetal2, which carry no signals. The Metal5 straps over the SRAMs (2 um at 40 um per net) were not changed, and their own share of the drop was not separated in these runs.

The currents are estimates: the power of the workload and the macros' own supply current are not known yet, and current density was not checked. The figures come from the placed design of the RTL that measured 441,358 um2 of cells at the floorplan, on a die of 2365 x 4021 um.
