RTL freeze
==========

The RTL is frozen at commit ``a0f4b3e`` (the RTL as first integrated, unchanged since). The whole sign-off run on its layout passed design, bench, coverage, mutants, gatesim, equiv and rtl, and none of its misses calls for an RTL change: each lies in the flow (scan order, hold repair, clock tree, fill and pad joins). A later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - logic cells, ``SCAN_WORDS`` = 4
     - 20,083 (ABC buffers and ties apart)
     - flow synthesis
   * - logic cells, ``SCAN_WORDS`` = 2
     - 15,708 (Yosys mapping, outside the flow)
     - trial synthesis
   * - cell area after scan replacement
     - 441,358 um2
     - ``2_1_floorplan.log``
   * - macro area
     - 2,263,988 um2
     - ``2_1_floorplan.log``
   * - die at 52% and 1.7:1
     - 2365 x 4021 um
     - ``flow/floorplan.tcl``
   * - core
     - 1625 x 3277 um
     - ``flow/floorplan.tcl``

Four scan words came nearest the planned 31,000 cells, so ``SCAN_WORDS`` stays 4. ``FLOW_CELL_AREA_UM2`` in ``flow/config.mk`` now holds the measured area, so the outline no longer follows later synthesis.
