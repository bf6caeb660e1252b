Design review
=============

The plan was reviewed twice against the requirements by readers who had no part in it. Each finding below is a case that fails on the plan as first written. Every one was fixed in the specification before the RTL of the part concerned was written, and each names the bench run (``+test=NAME``) or sign-off item that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The macros power up with arbitrary data and nothing clears a set before its first window, so all-ones contents make every cell count 32 and an idle set that is never clear defers every close. A datapath reset at scan address 300 leaves rows 75 to 179 of a window in place for the window after next, and a BIST run leaves its last background.
     - high
     - Both sets are marked dirty by ``rst_n``, a datapath reset and the end of a BIST run, and a clear pass zeroes all eight macros before the datapath starts. The sensor interface drops and counts events and the timer is stopped until it ends. A ready bit and interrupt report the end.
     - gate-level runs from random and all-ones memories (sign-off gatesim); ``datapath_reset``; ownership model
   * - An SPI read has its address at the 8th rising edge and its first data bit at 320 ns, which leaves no time to cross into ``clk`` and back, and MISO launched on the falling edge has 2 ns for about 5.2 ns of delay. ``spi_cs_n`` can rise before the ``clk`` side has taken a write.
     - high
     - One turnaround byte before the read data. MISO is launched on the rising edge (21.7 ns of budget). Request, address and write data sit in registers that ``spi_cs_n`` does not reset.
     - ``spi``; ``func`` setup and hold of ``spi_miso`` at both corners
   * - A reset synchronizer on ``spi_sck`` needs clock edges, which come only inside a frame, so the first two bits after every reset are lost.
     - high
     - No synchronizer there. The SPI shift logic is reset by ``rst_n`` low or ``spi_cs_n`` high and released by the falling edge of ``spi_cs_n``, timed as recovery and removal, with least times from ``rst_n`` high to ``spi_cs_n`` low and from ``spi_cs_n`` low to the first edge.
     - ``spi`` and ``chip_reset`` (a frame 100 ns after ``rst_n``); recovery and removal slack of ``spi_cs_n``
   * - A reset of one side of the event FIFO makes the reset pointer jump through several Gray bits, the other side samples a mixed value, up to 21 entries of a 16-entry FIFO are replayed and the full test never fires.
     - high
     - A reset of either side empties both pointers, and the write side accepts nothing until both sides run again (refined by case 3 of the second review).
     - ``sensor_reset``; ``datapath_reset``
   * - A Huffman commit at swap + 400 codes rows 0 to 11 with the old table and the rest with the new, with no mark in the header. Lengths of 5 for all 33 symbols give symbol 32 the code of symbol 0. A ``FILTER_MIN`` write splits a window between thresholds.
     - medium
     - Shadow table checked on commit (lengths 1 to 15, Kraft sum at most 1), switched at the first symbol of a packet and named in a header bit. ``FILTER_MIN`` is taken at the start of each scan.
     - ``tables`` (commit in mid-packet, invalid table); ``edges`` (``FILTER_MIN`` during a scan); the model decodes every packet
   * - A BIST start in mid-traffic sends march data inside a packet, collides with the writer's write-backs and fails a good macro, and leaves stale words in the output FIFO.
     - medium
     - BIST starts only with the datapath reset bit written as 1. At the end the output FIFO is empty and the clear pass runs before the datapath starts.
     - ``bist``; BIST simulation on the final netlist
   * - The 1.7:1 ratio was applied to the core, so the 0.37 mm pad ring made the die 1.49:1.
     - medium
     - The die is 1.7:1, and the core follows from it (about 1.68 x 3.37 mm at 52%).
     - floorplan check on the placed database
   * - The 5 pF board load is above the output pads' Liberty limit (2.1 pF at the slow corner), so the electrical check fails on every output.
     - low
     - The load stays. Each output pad pin is listed as a macro pin with the board load as its reason, which holds it to the pads' delay tables.
     - sign-off electrical check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A table is committed just after a packet's first symbol, so the coder takes it up to one window later. Length writes for the next table that arrive meanwhile reach the shadow copy, and the coder takes a mixture that was never checked.
     - high
     - From an accepted commit until the coder takes the table, length writes and further commits are refused with status bits, and ``STATUS.TABLE_PENDING`` shows the state.
     - ``tables``
   * - In ``mbist`` the reset synchronizers were bypassed, so the release of ``rst_n`` reached the BIST state at an arbitrary clock phase and some bits left reset a cycle before others.
     - high
     - No synchronizer is bypassed. With ``test_mode`` high the sensor and SPI logic take their reset from the ``clk`` synchronizer, which stays out of the scan chain.
     - ``mbist``; recovery and removal in ``mbist``; sign-off crossings
   * - A reset of one domain cleared the other, running domain's FIFO pointers asynchronously, so the writer could take an address mixed from two entries, and the sensor side's drop decision could change at a clock edge.
     - high
     - FIFO pointers are cleared asynchronously only by ``rst_n``. A reset of one domain empties the FIFO by a handshake that stops each side through a synchronizer in its own clock before any pointer is cleared. The minimum reset length covers it. ``CTRL.SEN_RST`` reaches the sensor interface through a synchronizer on ``sen_clk`` and clears it at a ``sen_clk`` edge, so ``rst_n`` is the only clear that reaches a ``sen_clk`` register at any phase, and the drop decision changes only at a ``sen_clk`` edge.
     - ``sensor_reset``; ``datapath_reset`` (resets swept over the phases of a pointer transfer); the assertions ``held_from_rise`` and ``held_to_fall`` in ``efc_sensor_if`` in every bench run
   * - BIST in ``func`` needs the banks' read registers and the clear pass, which the required datapath reset held, so the march read constants and a host that waits for ready before clearing the bit waited forever.
     - medium
     - Bank port multiplexers, read-data registers and the clear controller use the ``rst_n`` reset alone. The datapath starts once the clear pass has ended and the bit is 0, in either order.
     - ``bist`` (bit cleared before and after ready)
   * - The coder's table in use was undefined after ``rst_n``, so the first packets were coded before any table could be loaded, and a datapath reset would clear a table that the host expects to keep.
     - medium
     - ``rst_n`` alone resets the table in use to lengths of 6 (a valid code, symbol ``s`` coded as ``s``), and a datapath reset keeps it.
     - ``tables``; ``datapath_reset``

Protocol models
---------------

The models found three cases in the BIST hand-over and one in the forwarding compare. They are rules of the plan (Bitmap memory, Set ownership) and bench cases.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A BIST start soon after ``rst_n`` lands inside the first clear pass, and both write the macros.
     - high
     - A BIST start stops the clear pass, which runs again after the march.
     - ownership model; ``bist``
   * - A BIST start in the cycle of a swap meets the writer and scanner.
     - high
     - BIST takes the macros only one cycle after the write, once the datapath is held.
     - ownership model; ``bist``
   * - Clearing ``DP_RST`` during a run let the datapath start while BIST held the macros.
     - high
     - BIST busy holds the datapath and marks both sets dirty at the start.
     - ownership model; ``bist``
   * - A forwarding compare shared by both sets matched an event of the old window after a swap.
     - medium
     - Each bank compares only its own events.
     - pipeline model; ``hazards``

Release 1.2 forwarded clock
---------------------------

The plan of release 1.2's inverted forwarded clock, the ECO ``bus_phase`` (Design plan, Forwarded clock at mid-bit), was reviewed in the same way. Each case below fails on the ECO as first planned, and each was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - The ECO swapped the ``sg13g2_buf_8`` leaf ``bus_clock_out_clk`` for an ``sg13g2_inv_8`` and deleted the chain cells. The buffer's pins are A and X and the inverter's A and Y, so ``swapMaster`` refuses the swap and returns false, and the flow's sizing step never looked at that result. Deleting cells inside the incremental global route had already stopped release 1.1's hold-buffer round with ``GRT-0703``.
     - high
     - The leaf is kept and the inverter and delay cells are inserted after it, so the branch needs no removal. A chain is removed only where a trial shows that the removal before ``global_route -start_incremental`` routes, and otherwise its cells go down to ``sg13g2_buf_1`` and are listed. ``dont_touch`` is cleared and set again around the change, and every swap and insertion checks its result and stops the ECO on a failure.
     - the ECO's run record (Bus phase) with the tool's lines; ``[frozen]`` and equivalence in the ECO's sign-off
   * - 10
     - The window counted the reconvergence credit twice. On r8's worst bit, 0.545 - 5.0 + 4.471 leaves about 0.02 ns of setup without chain or clock delay, not 0.33 ns, so a 2 ns branch gives about 1.8 ns of setup and not 2.4 ns. The plan also had the data change after the falling ``out_clk`` edge at the pins, where they change before it.
     - medium
     - No credit term, since the data and clock delays both count from ``bus_clock_root``. The branch is sized for about 2.7 ns at the slow corner. The interface states the bus against the rising ``out_clk`` edges, with the stable window and the change time at each corner.
     - the ECO's sign-off slack of each bus bit; the interface's output bus table against the ECO's timing
   * - 11
     - The capture edge becomes the falling edge of ``clk``, whose duty cycle nothing specified. A board clock high for 45% of the period moves that edge 0.5 ns early and takes setup from about 1.8 ns to 1.3 ns, while sign-off at 50% still reports 1.8 ns.
     - high
     - The interface requires ``clk`` to be high for 45% to 55% of its period at the pin, and the ECO's constraints add 0.5 ns of uncertainty from ``clk`` to ``out_clk`` for setup and hold. The 1.5 ns targets apply with that allowance.
     - the ECO's SDC and sign-off slack; the tester timing of ``clk`` in the integration notes
   * - 12
     - A first ``[frozen]`` table left logic out, because the clock is inverted. Each bus register's ``Q`` also feeds its scan successor through an ``sg13g2_buf_1`` of its own, and equivalence compares with ``scan_en`` at 0, so an ECO that moved that buffer onto the pad's drive net, or deleted it with the chain, would pass both checks.
     - medium
     - ``[frozen]`` keeps logic, and only the ``out_clk`` port and the input of its pad are excepted, with the reason written beside them.
     - ``[frozen]`` logic in the ECO's sign-off; the scan shift simulation on the ECO's netlist

Release 1.3 power recovery
--------------------------

The plan of release 1.3 (Design plan, Power recovery) was reviewed against the requirements, the plan and the records and sources of release 1.2.1. Each case below was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The plan sized the tree's leaves to the Liberty slew of 2.5 ns, while sign-off holds every clock pin to 150 ps at the typical corner. An ``sg13g2_buf_1`` leaf reaches 150 ps at about 35 fF and eight flop clock pins take 22 fF, so a leaf whose loads span 60 um passes the Liberty limit and fails the clocks check. The far-load buffers exist for this limit.
     - medium
     - Leaves and far-load buffers are sized to 150 ps at the typical corner, and the tree's power is derived from that.
     - sign-off clocks on release 1.3's final database; the clock tree by kind in the run record Power
   * - 14
     - A new gate over flops with an asynchronous reset stays closed through a reset held from time zero. In gate simulation from a random start, flops enabled about once in 1,000 cycles (the scanner's ``window_number`` and ``st_window``) never see a reset edge and keep a random value, and the workload's window number check fails.
     - medium
     - Every gate over flops with an asynchronous reset is also open while that reset is asserted, as the gates of the BIST, the register file and the Huffman table are. The gating table has a column for it.
     - sign-off gatesim from three random starts and all ones, on the synthesized and the final netlist; the gating table in the RTL freeze record
   * - 15
     - The class split quoted as release 1.2.1's sums to 49.27 mW, which is release 1.0's run r7. Run r10's grid report gave drop figures only, and r10's tree differs by the ``out_clk`` branch, so the 11.0 mW target had no measured baseline.
     - low
     - The split is named as r7's, and the first step of the work measures r10's split by class, by clock tree kind and stage, by register group and by macro port.
     - the first section of the run record Power, on r10; the run record Power activity
   * - 16
     - With the lock holding the patched testbench, ``make signoff`` at the commits of releases 1.0 to 1.2.1 fails the lock check, so those commits no longer reproduce runs r7 to r10 as the README promised.
     - low
     - The README promises byte-equal databases and GDS from those commits, gives their recorded verdicts and says why their lock check fails now.
     - the README's release table
   * - 17
     - The plan said the tree stage's 780 hold buffers fix misses that neither corner shows alone. The record gives -3.1 ns with both corners loaded where the fast corner alone reads -0.60 ns, so repair by mode still needs about 0.7 ns on each sensor input, about 60 delay cells.
     - low
     - The premise is corrected, and those cells are budgeted inside the 700.
     - the hold cells by endpoint class in the run record Power
