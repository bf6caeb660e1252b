Release 1.3.1
=============

Release 1.3.1 is a new layout of release 1.3's RTL from synthesis, on the same outline, pads, floorplan bands, macro placement and grid, that brings the port registers into their 0.5 ns band in every mode, where release 1.3 (run r12) failed sign-off's clocks check. It is the layout of run r14, made by ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``4d9d3b3`` with ``build/`` linked to an empty folder. The flow and sign-off ran from 12:42 to 14:44. The release bars were applied in the same checkout with their own output folder, from the moment the layout was built (13:57) and beside the recording run; they took 46 min 49 s.

Only the flow changed between release 1.3 and release 1.3.1 (commits ``0ed3a1d`` to ``4d9d3b3``):

- The clock stage hangs the sensor's 18 input registers on a subtree of their own, built as the output bus's is, and taps its root below the ``sen_clk`` multiplexer where their mean meets the mean of ``sen_clk``.
- In the test modes, each clock multiplexer's ``clk`` input is tapped where the mean of the port registers below it meets the mean of ``clk``, at an earlier net and then with ``sg13g2_buf_2`` delay cells. In r12 the SPI multiplexer had been tapped for the ``spi_miso`` register alone, and the sensor multiplexer kept the tree builder's tap.
- The ``spi_miso`` register takes its clock through a multiplexer of its own beside it (``spi_miso_clock_mux``), tapped and delayed for 0.3 ns before the mean of ``clk`` in the test modes.
- The ECO stage buffers an input pad's core side (``p2c``) over 1.08 ns of slew, and its load check judges those pins.

The changes are described in the physical design flow (Pin-timed outputs, ECO) and in the design plan (Power recovery).

Runs
----

The clock stage's changes were judged at the tree stage, on r12's placement (trial f1 in ``runs.csv``). Three clean-checkout runs came before r14:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - r13a
     - ``0ed3a1d``
     - stopped by hand during synthesis: trial f1 showed a multiplexer left on a tap that it had not measured
   * - r13b
     - ``3826c17``
     - stopped by hand during placement: trial f1 showed the sensor multiplexer's port registers 0.184 ns after the mean, for want of an earlier tap
   * - r13
     - ``8fbefe9``
     - ``SIGNOFF FAIL``, 26 passed; failed ``clocks`` and ``electrical``, routing open. The clock stage had moved each far-load buffer of the sensor registers up the ``sen_clk`` tree by the estimate at placement, and the routed layout spread them over 0.83 ns: ``input_y[6]`` 0.552 ns after the mean of ``sen_clk`` in ``func``, and ``input_y[2]`` 0.704 ns before the mean of ``clk`` in ``mbist``. ``test_mode``'s pad drove a 2 mm net from its ``p2c`` pin at 1.223 ns of slew, which the ECO had left because its load check filtered out every pad pin. The release bars were not applied.

Sign-off
--------

Run r14 printed::

    OPEN  routing      5 of 6 items passed, 505 s
            fail top_layer: 50 nets above Metal5: bist_pass on TopMetal2 at 1944.000 105.000 um, clk on TopMetal2 at 1304.000 105.000 um, ... [open: tool: ...]
    PASS  clocks       21 of 21 items passed, 626 s
    PASS  drc          3 of 3 items passed, 2324 s
    PASS  lvs          25 of 25 items passed, 2794 s
    SIGNOFF OPEN kolyma_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

and the release bars, run beside it::

    FAIL  routing      5 of 6 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 2330 s
    PASS  lvs          25 of 25 items passed, 2802 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL kolyma_efc (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The recording run is open on the tool's routing row alone, and the release bars fail on that row alone, as release 1.2.1's did. Mutants stand at 27 of 30 and 19 of 20 by the design's own bench. The port registers' worst items are ``bist_pass`` 0.477 ns before the mean of ``clk`` (``func`` and ``mbist``, slow corner), the sensor's ``input_x[3]`` 0.235 ns before the mean of ``sen_clk``, and the ``spi_miso`` register 0.659 ns after the mean of ``spi_sck`` against 1.2 ns.

Targets
-------

Figures are sign-off's of r14, r12 and r10 unless the source says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3.1 (r14)
     - Release 1.3 (r12)
     - Release 1.2.1 (r10)
     - Source
   * - workload power
     - at most 42.0 mW at the slow corner
     - 29.02 mW
     - 29.00 mW
     - 49.46 mW
     - sign-off power
   * - clock tree class
     - at most 11.0 mW
     - 7.28 mW
     - 7.23 mW
     - 16.97 mW
     - sign-off power
   * - other classes
     -
     - sequential 7.97, macros 6.09, pads 6.23, combinational 1.45 mW
     - 7.97, 6.09, 6.23, 1.48 mW
     - 12.10, 12.61, 6.22, 1.55 mW
     - sign-off power
   * - hold cells in the final database
     - at most 700 (r10: 1,350 ``hold*``)
     - **723 ``hold*``, missed**, and the branch's four delay cells
     - 817 and four
     - 1,350 and three
     - the final database's names
   * - core clock, ``func`` and ``mbist``
     - setup at least +0.30 ns (slow), hold at least +0.10 ns (fast)
     - **setup +0.158 ns in ``mbist``, missed**, at ``spi_miso``; +0.584 ns in ``func``; hold +0.127 ns
     - +0.375 ns, +0.120 ns
     - +0.374 ns, +0.145 ns
     - sign-off slack
   * - ``scan_shift``
     - 25 MHz, hold at least +0.10 ns
     - setup +4.663 ns, hold +0.127 ns
     - +4.835 ns, +0.120 ns
     - +5.278 ns, +0.145 ns
     - sign-off slack
   * - port registers
     - within 0.5 ns of the mean clock arrival
     - 0.477 ns (``bist_pass``); ``sen_clk`` 0.235 ns
     - missed: 1.150 ns in ``mbist``, 0.508 ns on ``sen_clk``
     - 0.453 ns
     - sign-off clocks
   * - clock pins
     - slew at typ at most 150 ps, load and fanout
     - 115.6 ps, no miss
     - 137.9 ps, no miss
     - pass
     - sign-off clocks, electrical
   * - slew, load, fanout
     - Liberty and constraint limits
     - no miss
     - no miss
     - no miss
     - sign-off electrical
   * - swap to set clear
     - under 760 cycles, no lost event
     - 726 cycles, 0 lost
     - 726, 0
     - 726, 0
     - bench ``+test=workload``
   * - outline
     - die at most 9,510,000 um2, same outline
     - 2365 x 4021 um (9,509,665 um2)
     - the same
     - the same
     - sign-off goals
   * - DRC
     - no marker, no waiver
     - none in the main and density decks; the kit's extra rules not run on r14
     - none; extra rules stopped unfinished on r12
     - none, extra rules clean on release 1.2's GDS
     - sign-off drc, ``make drc-extra``
   * - LVS
     - clean, no waiver
     - 25 of 25
     - 25 of 25
     - 25 of 25
     - sign-off lvs
   * - scan, BIST, reset
     - on the final netlist
     - 4,799 flops shift at 40 ns; BIST of nine macros in 6,163 cycles; no control output unknown
     - the same
     - 4,789 flops, 6,163 cycles
     - ``checks/scan_shift``, ``checks/bist_netlist``, ``checks/reset_x``
   * - gate simulation
     - three random starts and all ones
     - 22 of 22
     - 22 of 22
     - 22 of 22
     - sign-off gatesim
   * - coverage
     - at least 90%
     - 99.5% lines, 98.7% branches
     - 99.5%, 98.7%
     - 99.5%, 99.0%
     - sign-off coverage
   * - mutants
     - 26 of 30 and 14 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - sign-off mutants
   * - CI
     - under 20 minutes from a fresh clone with an empty HOME
     - 8 min 51 s at ``4d9d3b3``, exit status 0
     - 11 min 15 s
     - 8 min 4 s
     - ``.ci/run``

The setup miss in ``mbist`` is the ``spi_miso`` output: the register's clock came out 0.06 ns before the mean of ``clk`` on the routed layout, where the tree stage's estimate had put it 0.335 ns before. Its tap lies up to 2 mm away, and the estimate at placement misjudges such wires, as it did for the sensor registers in r13. Setting its delay cells on the extracted routes, in the ECO stage, would hold it; that step was not built.

The hold cells fell from 817 to 699 in r13 and rose to 723 in r14, where the sensor subtree changed the tree stage's and the ECO's repairs: 369 and 84 cells at the tree stage (``func``, ``scan_shift``), 10 at global route, and 252 and 8 in the ECO's first round (r13: 389 and 87, 13 and 1, 199 and 10).

Reports
-------

The reports below were run from the main checkout on r14's folders, with the make variables that point at them, after the recording run.

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - ``make grid``
     - PASS; drop VDD 0.152% (1.637 mV) and VSS 0.129% (1.392 mV) at the peak of 29.0 mW, 0.189% and 0.161% at 1.25 times it; Metal5 13.0% taken over the macros; the drop maps in ``doc/images`` are redrawn from it
   * - ``make density-windows``
     - PASS; lowest windows Activ 25.76%, Metal1 37.10%, Metal2 27.94%, Metal3 25.20%, Metal4 26.08%, Metal5 28.05%
   * - ``make bus-window``
     - worst bit at slow +1.930 ns setup and +0.365 ns hold, at typ +1.326 and +1.318 ns, at fast +0.961 and +1.901 ns; stable 6.730 ns before and 1.915 ns after each rising ``out_clk`` edge at slow, 5.761 and 3.451 ns at fast
   * - ``make endpoints``
     - every session equal to sign-off's worst slack; worst setup ``spi_miso`` in ``mbist`` (+0.158 ns), in ``func`` +0.584 ns; worst hold +0.127 ns at the fast corner in every mode
   * - ``make check-views``, ``make check-views-bad``
     - 13 views, every port as the pin table, ``out_clk`` arcs of three Liberty views within 10 ps of STA; every bad view failed for its own fault
   * - ``make checks`` (in ``make signoff``)
     - scan shift (4,799 flops, 40 ns), reset-X, BIST on the final netlist (6,163 cycles), current density, TopMetal2 spacing, keep-out in the GDS and the floorplan check of the final database pass; the floorplan check's bad case fails in every group
   * - ``make bus-bench``, ``make bus-bench-bad`` (in ``make signoff``)
     - ``BENCH PASS``; both benches fail with an ``out_clk`` that is not inverted, as they must
   * - ``make power-tables``
     - PASS; the clock tree kinds sum to the class; 723 ``hold*`` cells and four branch cells (run record Power, Release 1.3.1)
   * - ``make fill-coupling``
     - with the fill that the GDS draws, setup +0.157 ns (``mbist``, slow; ``func`` +0.580 ns) and hold +0.131 ns (fast) in every mode, one-sided hold +0.065 ns; with fill beside every segment the bound on the ``spi_miso`` output in ``mbist`` is -0.123 ns, and r12's negative bound on ``B_ADDR`` is gone (``func`` +0.147 ns)
   * - fill, against the targets
     - setup at least +0.10 ns, hold at least +0.05 ns and one-sided hold at least 0 are met with the drawn fill

Not done
--------

- The kit's extra DRC rules (``make drc-extra``, over four hours) were not run on r14's GDS. Their run on r12's GDS was started again at 10:06 and stopped by hand at 14:30, unfinished and without a verdict, to give its memory to r14's two sign-off runs.
- The setup target of +0.30 ns in ``mbist`` is missed at ``spi_miso`` (+0.158 ns), as given above.
- The hold cells miss their target: 723 against 700.
