Release 1.3
===========

Release 1.3 is a respin of release 1.2.1 from synthesis that brings the workload power at the slow corner from 49.46 mW to 29.00 mW, on the same outline, pads, floorplan bands, macro placement and grid. It is the layout of run r12, made by ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``06f7fda`` with ``build/`` linked to an empty folder. The run took 2 h 16 min (06:15 to 08:31). The release bars were applied in the same checkout, with their own output folder, from the moment the layout was built.

The changes are described in the design plan (Forwarded clock, Power recovery), the RTL freeze record (Release 1.3) and the run record Power. In short:

- Release 1.2's ECO is in the source. ``efc_clock_invert`` drives ``out_clk``, which the constraints generate inverted from ``clk`` with the duty allowance, and the clock stage hangs the inverter and a delay branch on the bus subtree. The 17 data chains are gone. The ECO stage sizes the branch from one-corner bus timing, and in r12 it added one ``sg13g2_dlygate4sd1_1`` to the three ``sg13g2_dlygate4sd3_1``.
- 45 new clock gates, each open in reset over flops with an asynchronous reset, and a clear write only behind a word that held a set bit.
- The tree builder takes ``sg13g2_buf_8`` where it took ``sg13g2_buf_16``.
- Hold is repaired with each mode's case analysis in turn, and the scan chain is stitched by clock gate.
- The SPI clock multiplexer's ``clk`` input is tapped where the ``spi_miso`` register meets 0.3 ns before the mean arrival of ``clk`` in the test modes.
- A last ECO step repairs setup in ``func`` with the slow corner alone loaded. In r12 it found nothing to do (``worst slack max 0.375`` before and after).

Runs
----

The flow changes were judged at the tree stage and at global route with ``make power-estimate`` and one-corner timing sessions (trials c0, c1, c2, d1, e1 and e2 in ``runs.csv``). Trial e1 was taken through the whole flow and a partial sign-off (``--only parasitics,slack,clocks,electrical,power``), which found the setup miss that led to the last ECO step, and the ECO's own steps were tried on it before r12 started.

Three clean-checkout runs before r12 did not finish, and none of them is a release:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - r11a
     - ``b382592``
     - stopped during detailed route by a process kill meant for a trial
   * - r11b
     - ``ac1bad9``
     - ``flow/bus_timing.tcl`` crashed with signal 11, reading an arrival before the timing graph was built (fixed in ``a93a02e``)
   * - r11c
     - ``a93a02e``
     - the checkout was moved to ``b31df51`` during detailed route, for a fix of ``flow/eco.tcl`` found on e1; stopped in the ECO stage once e1's sign-off showed the setup miss that the ECO's first session did not see

Sign-off
--------

Run r12 printed::

    FAIL  clocks       18 of 21 items passed, 552 s
            fail port_skew/func/slow_1p08V_125C/sen_clk: 0.50774 ns (at most 0.5), u_core.u_sensor_if.input_y[1]$_DFF_P_/CLK at 2.393, mean 1.885; 4 of 18 port registers over
            fail port_skew/mbist/slow_1p08V_125C/clk: 1.1497 ns (at most 0.5), u_core.u_spi_slave.request_data[10]$_DFFE_PN0P_/CLK at 2.361, mean 3.511; 66 of 84 port registers over
            fail port_skew/mbist/typ_1p20V_25C/clk: 0.71281 ns (at most 0.5), u_core.u_spi_slave.request_data[10]$_DFFE_PN0P_/CLK at 1.492, mean 2.205; 59 of 84 port registers over
    OPEN  routing      5 of 6 items passed, 591 s
    PASS  drc          3 of 3 items passed, 2501 s
    PASS  lvs          25 of 25 items passed, 3010 s
    SIGNOFF FAIL kolyma_efc (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The release bars were started in the same checkout at 07:35, beside the recording run and the kit's extra DRC rules. After 23 minutes the kernel killed that run for memory (``Out of memory: Killed process 10530 (python3) ... anon-rss:11620184kB``). Up to then it had printed the lines of r12, with the routing row failing as a release run fails it. A second release run was started alone at 08:53 (``--out build/signoff/release2``) and took 52 min 46 s::

    FAIL  clocks       18 of 21 items passed, 566 s
    FAIL  routing      5 of 6 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 2498 s
    PASS  lvs          25 of 25 items passed, 3157 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL kolyma_efc (not signed off): 28 passed; failed: routing, clocks; not applicable: frozen, rebuilt, levels, faults

The release bars fail on the tool's routing row and on the port registers, and on nothing else. Mutants stand at 27 of 30 and 19 of 20 by the design's own bench.

The port registers of the test modes are the cause of the ``clocks`` failure. The tap of the SPI clock multiplexer was chosen for the ``spi_miso`` register alone, which sits beside its pad behind a far-load buffer and takes its clock about 0.6 ns after the other SPI registers. Bringing it to 0.3 ns before the mean took the other SPI registers about 1.15 ns before the mean at the slow corner. With the tap at the SPI registers' mean (trial e1), ``spi_miso`` missed its ``mbist`` output budget by 0.497 ns instead. Both hold only if the ``spi_miso`` register takes ``clk`` through a multiplexer of its own, tapped apart from the one of the other SPI registers, which was not built. The sensor registers in ``func`` miss the band by 8 ps at ``input_y[1]``.

Targets
-------

Figures are sign-off's of r12 and r10 unless the source says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3 (r12)
     - Release 1.2.1 (r10)
     - Source
   * - workload power
     - at most 42.0 mW at the slow corner
     - 29.00 mW
     - 49.46 mW
     - sign-off power
   * - clock tree class
     - at most 11.0 mW
     - 7.23 mW (1,761 cells)
     - 16.97 mW (1,686 cells)
     - ``make grid``
   * - other classes
     - 
     - sequential 7.97, macros 6.09, pads 6.23, combinational 1.48 mW
     - 12.10, 12.61, 6.22, 1.55 mW
     - ``make grid``
   * - hold cells in the final database
     - at most 700
     - 821, missed (817 ``hold*`` and the four branch cells)
     - 1,353
     - ``make power-tables``
   * - core clock, ``func`` and ``mbist``
     - setup at least +0.30 ns (slow), hold at least +0.10 ns (fast)
     - setup +0.375 ns, hold +0.120 ns
     - +0.374 ns, +0.145 ns
     - sign-off slack
   * - ``scan_shift``
     - 25 MHz, hold at least +0.10 ns
     - setup +4.835 ns, hold +0.120 ns
     - +5.278 ns, +0.145 ns
     - sign-off slack
   * - output bus
     - 1.5 ns of setup (slow) and of hold (fast) a bit with the duty allowance
     - worst bit +1.915 ns setup (slow), +1.899 ns hold (fast); hold at the slow corner +0.389 ns, setup at the fast corner +0.960 ns
     - +1.806, +1.928, +0.439, +0.903 ns
     - sign-off slack, ``make bus-window``
   * - bus at the pins
     - stable window around each rising ``out_clk`` edge, 50% duty
     - slow 6.72 ns before and 1.94 ns after, fast 5.76 ns and 3.45 ns
     - slow 6.61 and 1.99, fast 5.70 and 3.48 ns
     - ``make bus-window``
   * - port registers
     - within 0.5 ns of the mean clock arrival
     - missed: 1.150 ns in ``mbist`` at the slow corner (SPI registers), 0.508 ns in ``func`` on ``sen_clk``
     - 0.453 ns
     - sign-off clocks
   * - clock pins
     - slew, load and fanout within their limits
     - pass in sign-off; the power tables' own session reads 178.7 ps at typ on five macro clock pins
     - pass
     - sign-off clocks, ``make power-tables``
   * - slew, load, fanout
     - Liberty limits
     - no miss
     - no miss
     - sign-off electrical
   * - swap to set clear
     - under 760 cycles, no lost event
     - 726 cycles, 0 lost
     - 726, 0
     - bench ``+test=workload``
   * - outline
     - die at most 9,510,000 um2, same outline
     - 2365 x 4021 um (9,509,665 um2)
     - the same
     - sign-off goals
   * - keep-out
     - 350 um, nothing below TopMetal1
     - empty in the database and the filled GDS
     - empty
     - ``checks/floorplan.tcl``, ``checks/keepout_gds``
   * - static drop
     - under 2% per rail at 1.25 times peak
     - VDD 0.184%, VSS 0.165% at 1.25 times 29.0 mW
     - 0.325%, 0.297%
     - ``make grid``
   * - current density
     - under 70% of the limits at 1.25 times peak
     - pass
     - pass
     - ``checks/current_density``
   * - TopMetal2 spacing
     - 5 um beside wide lines
     - pass
     - pass
     - ``checks/tm2_spacing``
   * - density windows
     - every 800 um window in its range
     - all within; lowest Metal3 25.14% from (800, 1600) to (1600, 2400), Activ 25.77%
     - Metal3 25.13%
     - ``make density-windows``
   * - fill
     - with the drawn fill, setup at least +0.10 ns, hold at least +0.05 ns, one-sided hold at least 0
     - setup +0.372 ns, hold +0.095 ns, one-sided hold +0.031 ns; bound -0.146 ns setup (B_ADDR of bank0 macro 3, fill beside every segment) and +0.091 ns hold
     - +0.371, +0.145, +0.098 ns
     - ``make fill-coupling``
   * - DRC
     - no marker, no waiver
     - none in the main and density decks; the kit's extra rules were started on r12's GDS and had not finished at this commit
     - none, extra rules clean on release 1.2's GDS
     - sign-off drc, ``make drc-extra``
   * - LVS
     - clean, no waiver
     - 25 of 25
     - 25 of 25
     - sign-off lvs
   * - scan
     - one chain, 25 MHz
     - 4,799 flops, shift passes on the final netlist
     - 4,789
     - ``checks/scan_shift``
   * - BIST
     - all nine macros on the final netlist
     - pass in 6,163 cycles
     - 6,163
     - ``checks/bist_netlist``
   * - reset
     - no control output unknown
     - pass
     - pass
     - ``checks/reset_x``
   * - gate simulation
     - three random starts and all ones, synthesized and final netlist
     - 22 of 22
     - 22 of 22
     - sign-off gatesim
   * - coverage
     - at least 90%
     - 99.5% lines, 98.7% branches
     - 99.5%, 99.0%
     - sign-off coverage
   * - mutants
     - 26 of 30 and 14 of 20
     - 27 of 30, 19 of 20, by the design's own bench
     - 26 of 30, 19 of 20
     - sign-off mutants
   * - views
     - ports as the pin table, ``out_clk`` arcs within 10 ps of STA
     - pass; every bad view fails
     - pass
     - ``make check-views``, ``make check-views-bad``
   * - CI
     - under 20 minutes from a fresh clone with an empty HOME
     - 11 min 15 s at ``06f7fda``
     - 8 min 4 s
     - ``.ci/run``

Reports
-------

The reports below were run from the main checkout on r12's folders, with the make variables that point at them.

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - ``make grid``
     - PASS; drop VDD 0.147% (1.587 mV) and VSS 0.132% at the peak of 29.0 mW, 0.184% and 0.165% at 1.25 times it; the drop maps in ``doc/images`` are redrawn from it
   * - ``make density-windows``
     - PASS; lowest windows Activ 25.77%, Metal1 37.10%, Metal2 27.86%, Metal3 25.14%, Metal4 26.00%, Metal5 28.37%
   * - ``make bus-window``
     - worst bit at slow +1.915 ns setup and +0.389 ns hold, at typ +1.316 and +1.329 ns, at fast +0.960 and +1.899 ns; stable 6.715 ns before and 1.939 ns after each rising ``out_clk`` edge at slow, 5.760 and 3.449 ns at fast
   * - ``make endpoints``
     - every session equal to sign-off's worst slack; worst setup ``bist_pass`` (+0.375 ns, port budget), then ``B_ADDR[2]`` of bank0 macro 3 (+0.656 ns); worst hold ``u_core.u_bank1.store_data[27]`` (+0.120 ns)
   * - ``make check-views``, ``make check-views-bad``
     - 13 views, every port as the pin table, ``out_clk`` arcs of three Liberty views within 10 ps of STA; every bad view failed for its own fault
   * - ``make checks`` (in ``make signoff``)
     - scan shift (4,799 flops, 40 ns), reset-X, BIST on the final netlist (6,163 cycles), current density, TopMetal2 spacing, keep-out in the GDS and the floorplan check of the final database pass; the floorplan check's bad case fails in every group
   * - ``make bus-bench``, ``make bus-bench-bad`` (in ``make signoff``)
     - ``BENCH PASS``; both benches fail with an ``out_clk`` that is not inverted (first error at 25325.0 ns)
   * - ``make power-tables``
     - tables written, run FAIL on 304 clock tree cells whose escaped names it does not match (run record Power, Release 1.3)
   * - ``make fill-coupling``
     - with the fill that the GDS draws, setup +0.372 ns (slow) and hold +0.095 ns (fast) in every mode, one-sided hold +0.031 ns; with fill beside every segment the bound on three ``B_ADDR`` paths of bank0 macro 3 is negative (-0.146 ns at worst), where r10 had none

Not done
--------

- The port registers of the test modes miss their band (Sign-off above), so r12 ends in SIGNOFF FAIL. The fix was not built.
- The hold cells miss their target: 821 against 700 (run record Power, Release 1.3).
- The kit's extra DRC rules (``make drc-extra``) were started on r12's GDS at 07:35 in the r12 checkout and had not finished when this record was written.
- ``make power-tables`` fails on r12's clock tree kinds, as given above.
- The power tables' own session reads 178.7 ps at the typical corner on five macro clock pins, where sign-off's clocks check passes its slew items. The two were not reconciled.

Release 1.3.1 (run r14, run record Release 1.3.1) is a new layout of the same RTL whose clock stage brings the port registers into their band, and which signs off open on the tool's routing row alone. ``make power-tables`` matches the escaped names since commit ``0ed3a1d`` and passes on r12 (run record Power, Release 1.3). The run of the kit's extra DRC rules on r12's GDS was started again and stopped unfinished, without a verdict (``runs.csv``, drc_extra_r12). The macro clock pins' slew is explained in the README's Open list: sign-off's slew item leaves the 18 macro clock pins out.
