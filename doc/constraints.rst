Kolyma-EFC timing constraints
=============================

Kolyma-EFC is timed as one flat level, pads included, at 100 MHz on ``clk``. The sensor bus arrives on its own clock ``sen_clk``, the host talks over SPI on ``spi_sck``, and the output bus leaves with ``out_clk``, which is ``clk`` inverted and forwarded through an output pad. Inside the core ``sen_clk`` and ``spi_sck`` each pass a clock multiplexer (``efc_clock_mux``), which selects ``clk`` when ``test_mode`` is high. Every path between the clocks goes through an ``efc_sync`` or carries data that is held until a synchronized flag says it may be taken.

The constraints are in ``constraints/``.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Content
   * - ``common.sdc``
     - every mode and the flow
     - clocks, variation, board, output bus, scan and BIST pins, asynchronous pins
   * - ``interfaces.sdc``
     - ``func`` and the flow
     - sensor bus and SPI against their own clocks, clock crossings
   * - ``test.sdc``
     - ``scan_shift``, ``mbist`` and the flow
     - sensor and SPI pins against ``clk``
   * - ``func.sdc``, ``scan_shift.sdc``, ``mbist.sdc``
     - sign-off, one for each mode
     - the period of ``clk`` and the case analysis of the mode
   * - ``scan.sdc``
     - the flow
     - the multicycle path to ``scan_out``
   * - ``kolyma_efc.sdc``
     - the flow
     - all of the above with ``test_mode`` and ``scan_en`` left free, the mixed clock pairs cut at the sensor and SPI pads, and the output bus left to the ECO stage

``common.sdc`` takes the period of ``clk`` from the Tcl variable ``clk_period``, which each top file sets before sourcing it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Reaches
   * - ``clk``
     - port ``clk``
     - 10, 40 in ``scan_shift``
     - the core, and in the test modes the sensor and SPI logic through the clock multiplexers
   * - ``sen_clk``
     - port ``sen_clk``
     - 10
     - the sensor interface and the write side of the event FIFO, in ``func`` only
   * - ``spi_sck``
     - port ``spi_sck``
     - 40
     - the SPI slave, in ``func`` only
   * - ``out_clk``
     - port ``out_clk``, generated from ``clk`` divided by 1 and inverted
     - as ``clk``
     - the host, which captures ``out_valid`` and ``out_data``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk`` period (ns)
   * - ``func``
     - 0
     - 0
     - 10
   * - ``scan_shift``
     - 1
     - 1
     - 40
   * - ``mbist``
     - 1
     - 0
     - 10

The modes hold ``test_mode`` and ``scan_en`` by case analysis. In the test modes ``sen_clk`` and ``spi_sck`` are still defined, but case analysis stops them at the clock multiplexers, so every register runs on ``clk``. Every clock has an uncertainty of 0.3 ns for setup and 0.05 ns for hold, and the paths from ``clk`` to ``out_clk`` have 0.8 ns and 0.55 ns for the duty cycle of ``clk`` (Forwarded clock at mid-bit). Cells and nets are derated by 5% early and late. No instance has only a typical view (the SRAMs' fast view is at -55 C), so no 10% derate applies.

When the flow sources the SDC again after clock tree synthesis it sets ``::clock_tree_built`` to 1 first, and the SDC then propagates every clock. The flow reads a copy of ``kolyma_efc.sdc`` from its results folder during synthesis, so the file finds ``common.sdc`` through ``FLOW_SDC`` when it is not beside it.

Board
-----

Every input is driven by ``sg13g2_buf_4`` and every output is loaded with 5 pF. The load is not set on the inputs, because their windows are given at the pin and the buffer driving 5 pF would add the board's delay a second time, with a slew of 8 ns to 10 ns that is beyond the input pad's tables (3.5 ns).

``sg13g2_IOPadOut16mA`` allows 2.1 pF at its pad pin, and its delay tables reach 15 pF. The pad pins of all 22 output pads are therefore listed under ``[[timing.macro_pin]]`` in ``signoff/kolyma_efc.timing.toml``, which holds them to the range of their tables. At 5 pF the output pad takes about 3.5 ns at the slow corner and 1.1 ns (fall) to 1.5 ns (rise) at the fast corner.

Port budgets
------------

All budgets count from the clock edge at the chip pin, as Kolyma-EFC interface (Pins, Pin timing) gives them. They are written with ``-clock`` alone, without ``at_mean_arrival``, because the pads make every port a pin-timed port for sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input or output delay (ns)
     - Modes
   * - ``sen_valid``, ``sen_pol``, ``sen_x``, ``sen_y``
     - ``sen_clk``
     - input, min 1.0, max 4.5
     - ``func``
   * - ``out_valid``, ``out_data``
     - ``out_clk``
     - output, min -1.0, max 4.0
     - all
   * - ``spi_mosi``
     - ``spi_sck``
     - input, min 0.0, max 18.0
     - ``func``
   * - ``spi_cs_n``
     - ``spi_sck``
     - input, min 0.0, max 20.0
     - ``func``
   * - ``spi_miso``
     - ``spi_sck``
     - output, min 0.0, max 18.0
     - ``func``
   * - ``scan_in``, ``scan_en``, and in the test modes the sensor, ``spi_cs_n`` and ``spi_mosi`` pins
     - ``clk``
     - input, min 1.0, max 3.0
     - all
   * - ``scan_out``, ``bist_pass``, and in the test modes ``spi_miso``
     - ``clk``
     - output, min 0.0, max 2.0
     - all
   * - ``rst_n``, ``win_sync``
     - none
     - bounded to 10 ns from the pin
     - all
   * - ``irq``
     - none
     - bounded to 10 ns to the pin
     - all

The windows against ``clk`` are the tester's and are set by this design. They are listed as ``[[timing.port]]`` entries in ``signoff/kolyma_efc.timing.toml``. ``scan_en`` is held by case analysis in every sign-off mode, so its window is timed only in the flow.

Sensor bus
~~~~~~~~~~

Data is valid from 1.0 ns to 4.5 ns after the rising ``sen_clk`` edge and is captured at the next one. Setup leaves 10 - 4.5 - 0.3 = 5.2 ns for the input pad (up to 0.75 ns at the slow corner), the wire and the setup time, plus the insertion delay of ``sen_clk`` at the input registers. Hold leaves 1.0 - 0.05 = 0.95 ns, from which the part of the ``sen_clk`` insertion delay after the clock pad (clock multiplexer and tree) and the hold time are taken. The input registers of ``efc_sensor_if`` must therefore stay next to the west pads.

Forwarded clock at mid-bit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output registers launch on the rising edge of ``clk``. ``out_clk`` is generated on its port from ``clk`` with ``-invert``, so it rises half a period after the launch, and the host captures each word at that edge with 4.0 ns of setup and 1.0 ns of hold at its pins. Data and clock leave from the bus registers' own subtree (Kolyma-EFC design plan, Forwarded clock). The data side runs from each register through an ``sg13g2_buf_8`` to its pad, and the clock side from the leaf ``bus_clock_out_clk`` through the RTL's ``sg13g2_inv_8`` and a branch of delay cells to the ``out_clk`` pad.

Let ``d`` be the delay from the ``clk`` pin to a data pin for a rising edge, and ``c`` the delay from the ``clk`` pin to the ``out_clk`` pin for a falling edge. At 50% duty the host needs:

.. list-table::
   :header-rows: 1

   * - Check
     - Requirement on ``d`` - ``c``
   * - setup
     - at most 5.0 - 4.0 - 0.8 = 0.2 ns
   * - hold
     - at least 1.0 + 0.55 - 5.0 = -3.45 ns

Both must hold at every corner, with ``d`` late and ``c`` early for setup and the other way round for hold. The path from the ``clk`` pin to ``bus_clock_root`` is common to both, and sign-off credits the reconvergence pessimism of its cells, but it carries opposite edges and does not cancel. In release 1.2 the credit was 0.33 ns at the slow corner and 0.14 ns at the fast one, and the input pad passed a falling edge about 0.66 ns later than a rising one at the slow corner and 0.28 ns later at the fast corner, the whole path to the root 0.69 ns and 0.29 ns later (run r9).

The capture edge is the falling edge of ``clk`` at its pin, and a high time of 45% to 55% of the period moves it by up to 0.5 ns either way. ``common.sdc`` therefore sets the uncertainty from ``clk`` to ``out_clk`` to 0.8 ns for setup and 0.55 ns for hold, which is 0.5 ns above that of every clock for each check. The requirements above, the sign-off slacks and the sizing of the branch all include it.

Branch sizing
^^^^^^^^^^^^^

``d`` is the register's clock-to-output, the ``sg13g2_buf_8`` and the data pad, so the delay that centres the window goes on the clock side, in the branch between ``bus_clock_out_clk`` and the ``out_clk`` pad. Its delay at the slow corner, derated early by 0.95, adds to setup there, and its delay at the fast corner, derated late by 1.05, comes out of hold there. Let S be the worst setup slack at the slow corner, H the worst hold slack at the fast corner, and r the ratio of the branch's slow and fast delays. A branch that grows by x at the fast corner grows by r x at the slow one, so setup at the slow corner becomes S + 0.95 r x and hold at the fast corner H - 1.05 x. The two are equal at

    x = (H - S) / (0.95 r + 1.05)

The clock stage builds the branch from the cells of ``FLOW_OUT_CLOCK_BRANCH``, and the ECO stage reads S, H and r on the routed and extracted layout, one corner a session, and rebuilds the branch for that x from delay cells (Physical design flow, ECO). A change under 0.045 ns, half the smallest delay cell, is left.

At the slow corner about 10 ns of clock and pad delay carry the 5% derates, so setup and hold there share only about 2.25 ns (release 1.2, run r9), and hold at the slow corner binds as well as hold at the fast corner. The table gives the two rounds of release 1.2's ECO on its own extraction, which made the branch of an ``sg13g2_inv_8`` and ``sg13g2_dlygate4sd3_1`` cells on release 1.1's layout:

.. list-table:: Worst bus bit in ``func``, release 1.2 (ns)
   :header-rows: 1

   * - Branch after ``bus_clock_out_clk``
     - Branch delay, slow and fast
     - Setup, slow
     - Hold, fast
     - Hold, slow
     - Setup, fast
   * - inverter and four delay cells (first round)
     - 2.68, 1.15
     - 2.38
     - 1.66
     - -0.19
     - 1.15
   * - inverter and three delay cells (release 1.2, run r9)
     - 2.05, 0.89
     - 1.81
     - 1.93
     - 0.44
     - 0.90

Release 1.2 aimed at 1.5 ns of setup at the slow corner and 1.5 ns of hold at the fast corner on every bus bit, with the allowance in, and its worst bits kept 1.806 ns and 1.928 ns at sign-off (run r9). ``FLOW_OUT_CLOCK_BRANCH`` holds those three delay cells. In release 1.3 the tree builder's buffers above ``bus_clock_root`` are smaller (Physical design flow, Clock tree), and the spread between the edges on that path changes with them, so its branch is the one that its own ECO stage chooses by the rule above.

The flow's own constraints leave the bus to the ECO stage and to sign-off (Exceptions).

Release 1.1 forwarded ``clk`` in phase, and its host captured a word at the rising edge after the one that launched it. Each bus bit then passed a chain of six or seven ``sg13g2_dlygate4sd3_1`` ahead of its pad driver, sized for 0.3 ns of hold at the fast corner. The chain took about 2.65 times as long at the slow corner as at the fast one, so setup and hold shared about 0.9 ns, and 1.0 ns of setup could not be had with that hold (run record Output bus). The worst bits of r8 kept 0.543 ns of setup at the slow corner and 0.327 ns of hold at the fast corner.

SPI
~~~

``spi_mosi`` and ``spi_cs_n`` are sampled on the rising ``spi_sck`` edge. The fall of ``spi_cs_n`` releases the reset of the SPI shift logic without a synchronizer, and may come 20 ns before the first rising edge. Its window therefore ends at 20 ns (40 - 20), and the recovery check against ``spi_sck`` covers the start of a frame.

``spi_miso`` is launched on a rising edge, and the host samples it at the next one with 18 ns of setup. From the ``spi_sck`` edge at its pin to a stable ``spi_miso`` at its pin there are 40 - 18 - 0.3 = 21.7 ns. They cover the clock pad, the clock multiplexer, the ``spi_sck`` tree, the clock-to-output delay of ``shift_out`` and the output pad (3.5 ns at the slow corner). The register and the output pad alone take about 4 ns of them at the slow corner.

A read is requested at rising edge 8 and its data is loaded into the shift register at edge 16. The request toggle reaches the first stage of its ``efc_sync`` within the 10 ns bound and is sampled at the next ``clk`` edge, or one later if the first stage resolves late. Two more ``clk`` edges take the access, and the next one sets the acknowledge toggle and the read data. This is at most 10 + 5 x 10 = 60 ns after edge 8, and the acknowledge reaches its first stage within another 10 ns. For ``shift_out`` to load at edge 16 the acknowledge must be taken by the first stage at edge 14, and at edge 13 if that stage resolves late. Edge 13 comes 5 x 40 = 200 ns after edge 8, which leaves 130 ns of margin at 25 MHz and 100 MHz on ``clk``. The read data changes with the acknowledge and is loaded at least two ``spi_sck`` periods after it.

Asynchronous pins
~~~~~~~~~~~~~~~~~

``rst_n`` is asserted at any time and released through ``efc_reset_sync``. ``win_sync`` passes an ``efc_sync``. Both carry a ``clk`` input delay of 0 ns only to give their paths a start, are bounded to 10 ns from the pad to their first stages, and have no hold check. The SPI slave takes ``rst_n`` directly, which is safe because ``spi_sck`` is idle for at least 100 ns after its release. ``irq`` is a level that the host reads without a clock and is bounded to 10 ns from its register.

Crossings
---------

Each crossing between two clocks is bounded by ``set_max_delay 10.0 -ignore_clock_latency`` and its hold check is dropped with ``set_false_path -hold``. The bound is one period of the faster clock, which keeps the skew between the bits of a Gray count below one count. The bounds are written between clocks, so they hold for the synchronizers and for the held data alike. The structure of each crossing is checked by the crossings check of sign-off against the ``[[crossing]]`` entries.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Paths
     - Scheme
   * - ``sen_clk``
     - ``clk``
     - event FIFO write pointer (Gray) and flush acknowledge, drop count (Gray)
     - synchronizer
   * - ``sen_clk``
     - ``clk``
     - event FIFO words, read once their write pointer has crossed
     - qualified
   * - ``clk``
     - ``sen_clk``
     - event FIFO read pointer (Gray) and flush request
     - synchronizer
   * - ``clk``
     - ``sen_clk``
     - ``CTRL.SEN_RST`` into its ``efc_sync``, which stops the sensor interface at a ``sen_clk`` edge
     - synchronizer
   * - ``spi_sck``
     - ``clk``
     - request toggle
     - synchronizer
   * - ``spi_sck``
     - ``clk``
     - held address, write data and write flag
     - qualified
   * - ``clk``
     - ``spi_sck``
     - acknowledge toggle
     - synchronizer
   * - ``clk``
     - ``spi_sck``
     - held read data
     - qualified
   * - ``win_sync``
     - ``clk``
     - window sync pin
     - synchronizer
   * - ``rst_n``
     - every clock
     - reset synchronizers, and the SPI slave directly in ``func``
     - reset, and other for the SPI slave

The crossings need no exception inside one clock and no multicycle path, so no proof or assertion is needed for one.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - File
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - mode files
     - the mode's settings of the two pins
   * - ``set_max_delay 10.0 -ignore_clock_latency`` and ``set_false_path -hold`` between ``sen_clk`` and ``clk``, both ways
     - ``interfaces.sdc``
     - synchronized Gray pointers, flush handshake, Gray drop count, qualified FIFO words and ``CTRL.SEN_RST``
   * - the same between ``spi_sck`` and ``clk``, both ways
     - ``interfaces.sdc``
     - synchronized request and acknowledge toggles with qualified held data
   * - ``set_max_delay 10.0 -ignore_clock_latency`` from ``rst_n`` and ``win_sync``, with ``set_false_path -hold``
     - ``common.sdc``
     - asynchronous inputs released or taken through synchronizers
   * - ``set_max_delay 10.0 -ignore_clock_latency`` to ``irq``
     - ``common.sdc``
     - level output read without a clock
   * - ``set_false_path`` from ``sen_clk`` or ``spi_sck`` through the sensor and SPI input pads to ``clk``, the reverse pairs, and the two pairs through the ``spi_miso`` pad
     - ``kolyma_efc.sdc``
     - flow only
   * - ``set_false_path`` to ``out_valid`` and ``out_data``
     - ``kolyma_efc.sdc``
     - flow only: with ideal clocks ``out_clk`` has no latency, and with both corners loaded it takes a mix of the two, so the flow's repair would act on a false picture of the bus. The ECO stage times the bus in ``func`` one corner at a time and sizes the ``out_clk`` branch from those slacks (Forwarded clock at mid-bit), and sign-off times it in every mode from the mode files, which carry no such path.
   * - ``set_multicycle_path 4 -setup`` and ``3 -hold`` to ``scan_out``
     - ``scan.sdc``
     - flow only: the chain's last flop reaches ``scan_out`` only while shifting at 40 ns, four periods of the flow's 10 ns ``clk``; the scan shift simulation on the final netlist (``checks/scan_shift``) shifts the whole chain at 40 ns and passes
   * - ``set_false_path`` to ``scan_out``
     - ``mbist.sdc``
     - ``scan_out`` is the chain's last flop gated by ``test_mode``, which is high in ``mbist``, but the tester strobes it only in ``scan_shift``; the BIST result leaves on ``bist_pass``

The flow leaves ``test_mode`` and ``scan_en`` free, so that it also repairs the shift paths and the test-mode paths of the sensor and SPI pins. Each of those pins then reaches its registers under both its own clock and ``clk``, and only the matching pairs are real. The false paths of the flow cut the mixed pairs at the pads. Its false path to the output bus has another reason, given in the table. Between registers, the crossing bounds already cover the pairs that meet behind a clock multiplexer, where the two clocks never run at once. ``test_mode`` itself is static and has no delay in the flow.
