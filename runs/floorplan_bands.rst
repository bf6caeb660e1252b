Band heights
============

The first placements used a datapath band of 800 um, which left 376 um for the north band. Timing-driven global placement put every module into the datapath band and the two channels, next to the macros and their read and write buses, and left the north band and the south band east of the keep-out empty.

Fences were tried next: a region over the north band for ``u_spi_slave``, ``u_regs``, ``u_bist``, ``u_window_timer`` and ``u_sync_win``, and one over the south band for ``u_reset_ctrl``. Glue logic that belongs to no fenced module was pushed against the north fence, above strip 4, and the legalizer could not carry it past the 385 um strip within its reach of 100 rows::

    [INFO DPL-0034] Detailed placement failed on the following 13 instances:
    [INFO DPL-0035]  load_slew13611
    [INFO DPL-0035]  place12427
    [ERROR DPL-0036] Detailed placement failed.

With a reach of 250 rows the placement was legal and met the clock, but it did not route. The same RTL placed without fences routed globally with no overflow, while the fenced placement still had overflow after 26 extra iterations of the global router and was stopped after 15 minutes:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup slack (ns)
     - Overflowed tiles in global placement
     - Global route
   * - without fences
     - 1.080
     - 20.74%
     - no overflow after 9 extra iterations, about a minute
   * - with fences
     - 1.135
     - 21.20%
     - overflow after 26 extra iterations, stopped

Both used timing-driven placement, straps at 60 um and the RTL that measured 441,358 um2 of cells. The global routes were trial runs with the adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, outside the flow.

The flow therefore places without fences. The north band is kept to a channel's height (``FLOW_NORTH_BAND``, 100 um) and the datapath band takes the rest of the core, about 1,076 um for this RTL. In the last placement the SPI slave, registers, BIST and window timer sit near the middle of the datapath band (their cells average y = 1,920 to 2,060 um on a 4,021 um die), about 1.7 mm from the SPI pads, while the sensor interface lies at its west end (x = 571 um) and the output port at its east end (x = 1,849 um). The SPI output budget of 21.7 ns leaves room for that distance, which the clock tree and routing runs must confirm. The south band east of the keep-out stays nearly empty, since its height is set by the keep-out.
