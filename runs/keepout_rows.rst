Rows in the keep-out
====================

The first placed database, built from a small test netlist with the chip's ports, pads and macros before the RTL landed, failed the floorplan check on the keep-out::

    FAIL keep-out: row ROW_0 enters the keep-out
    ...
    floorplan check: 5 passed, 1 failed

93 rows ran through the 350 um keep-out. ``cut_rows`` cuts rows around macros only and ignores placement blockages, so the rows under the blockage stayed whole. No cell was placed there, and pdngen drew no Metal1 rail over the routing obstructions, but the rows would have let a later step put fill or decap cells into the keep-out. ``floorplan.tcl`` now trims every row that crosses the keep-out so that it starts at its east edge, after ``cut_rows``.

.. list-table::
   :header-rows: 1

   * - Database
     - Rows in the keep-out
     - Floorplan check
   * - before the trim
     - 93
     - 5 passed, 1 failed
   * - after the trim
     - 0
     - 6 passed, 0 failed

The check has held on every placement of the landed RTL since.
