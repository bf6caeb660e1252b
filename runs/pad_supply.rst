Pad supply joins
================

The first power grid used ``add_pdn_ring -connect_to_pads`` and drew no metal between the core ring and any pad. pdngen gave no warning, and ``check_power_grid`` passed. On the south side the outer ring edge lies at y = 335 um and the pads end at y = 320 um, and the 15 um between them stayed empty::

    VDD TopMetal2 335080 335440 2085560 345440 RING
    VSS TopMetal2 350080 350440 2070560 360440 RING
    pad 1032000 140000 1112000 320000 R0          (u_pad_vdd_s0)

pdngen joins only pad pins that reach the inner edge of the pad. The core supply pins of ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` end 2 um (vss, TopMetal1) and 23.5 um (vdd, TopMetal2) short of it, so no pad qualified. ``flow/pad_supply.tcl`` now draws the joins after pdngen: vdd on the pad's own TopMetal2 pin straight into the outer ring, and vss on its TopMetal1 pin across the outer ring, with an array of ``TopVia2EWNS`` on the inner ring. Each join stays 5 um clear of the other net's shapes on its layer, and the log lists the ten pads it joined.

The static drop was analysed with ``analyze_power_grid`` at the slow corner on the placed design with TopMetal1 and TopMetal2 straps of 10 um at 60 um, with the plan's currents (set in the run record on the strap pitch). Without the joins, in the same database, the grid took its current through the pad ring's own rails and the whole core sat about 21 mV low:

.. list-table::
   :header-rows: 1

   * - Grid
     - Average VDD drop (mV)
     - Worst VDD drop (mV)
     - Worst VDD drop (%)
   * - without the joins
     - 21.3
     - 27.0
     - 2.50
   * - with the joins
     - 5.8
     - 9.5
     - 0.88

The joins on the north and south sides are the only ones the chip needs, since it has no core supply pads on the east and west sides. ``pad_supply.tcl`` stops on a supply pad in any other orientation. The current density in the joins and in their TopVia2 arrays has not been checked yet.
