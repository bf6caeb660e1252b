Release 1.3.2
=============

Release 1.3.2 mends one fault of the RTL: ``CTRL.SEN_RST``, a ``clk`` register, cleared ``sen_clk`` registers of the sensor interface at a ``clk`` edge, so the drop counter could take a wrong count (run record RTL freeze, Release 1.3.2). Its layout is run r15b, made by ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``ddb60a8`` with ``build/`` on a new folder, 21:20 to 00:13 (UTC, 27 and 28 December). It is a new layout from synthesis with the flow of release 1.3.1 and one change to the clock stage. It **fails sign-off**, on three counts that release 1.3.1 (run r14) did not have.

Commits:

- ``81fdadf``: the assertions ``held_from_rise`` and ``held_to_fall`` in ``efc_sensor_if``, which fail the bench on the RTL as it was.
- ``8ade692``: ``CTRL.SEN_RST`` passes an ``efc_sync`` on ``sen_clk`` and stops the sensor interface at a ``sen_clk`` edge; the crossing is listed as a synchroniser and the interfaces constraint comment is corrected.
- ``ddb60a8``: the clock stage removes the tree builder's clones of clock gates and clock multiplexers before its own steps (below).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - r15
     - ``8ade692``
     - stopped by the clock stage: ``no port register below clone_1_u_core.u_reset_ctrl.u_mux_spi_sck.u_cell``. OpenROAD's tree builder had cloned the ``spi_sck`` multiplexer for one far load and the BIST clock gate likewise (``clonenet_1_u_core.spi_sck_core`` and ``clonenet_1_u_core.u_bist.bist_clk``, one sink each, no tree built below them). The multiplexer step seeks the port registers below each multiplexer and found none below the clone.
   * - trial c1
     - ``ddb60a8``'s ``flow/clock.tcl`` in r15's checkout
     - ``make cts`` on r15's placement: both clones removed and their loads put back on ``u_core.spi_sck_core`` and ``u_core.u_bist.bist_clk``; the stage ended normally (232 s)
   * - r15b
     - ``ddb60a8``
     - ``SIGNOFF FAIL``, 26 passed; failed ``drc`` and ``slack``; routing open (the tool's row)

Sign-off
--------

Run r15b printed::

    FAIL  slack        58 of 63 items passed, 431 s
            fail output_setup/func/slow_1p08V_125C: -0.31608 ns (at least 0), u_core.u_bist.pass$_DFFE_PN0P_/Q to bist_pass; 1 of 20 endpoints miss, by 0.3161 ns in all
            fail hold/func/fast_1p32V_m40C: -0.052114 ns (at least 0), u_core.u_bank1.g_macro[0].read_word[27]$_DFF_PN0_/Q to u_core.u_line_buffer.newest[27]$_DFF_P_/D; 2 of 10178 endpoints miss, by 0.06446 ns in all
            fail hold/scan_shift/fast_1p32V_m40C: -0.052141 ns (at least 0), ... 2 of 10213 endpoints miss, by 0.0645 ns in all
            fail output_setup/mbist/slow_1p08V_125C: -0.31608 ns (at least 0), u_core.u_bist.pass$_DFFE_PN0P_/Q to bist_pass; 2 of 20 endpoints miss, by 0.4212 ns in all
            fail hold/mbist/fast_1p32V_m40C: -0.052114 ns (at least 0), ... 2 of 10214 endpoints miss, by 0.06446 ns in all
    PASS  clocks       21 of 21 items passed, 810 s
    OPEN  routing      5 of 6 items passed, 821 s
    FAIL  drc          3 of 4 items passed, 3301 s
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 2000.00) in kolyma_efc
    PASS  lvs          25 of 25 items passed, 3552 s
    SIGNOFF FAIL kolyma_efc (not signed off): 26 passed; failed: drc, slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and the release bars, run in the same checkout beside it (59 min 32 s)::

    FAIL  slack        58 of 63 items passed, 427 s
    FAIL  routing      5 of 6 items passed, 843 s
    PASS  mutants      2 of 2 items passed, 1416 s
    FAIL  drc          3 of 4 items passed, 3324 s
    PASS  lvs          25 of 25 items passed, 3564 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL kolyma_efc (not signed off): 27 passed; failed: routing, drc, slack; not applicable: frozen, rebuilt, levels, faults

The record check read ``runs/signoff.csv`` as the recording run had written it 21 s before (r15b's own figures). Every other check passed in both runs: lock, design, size, structure, equiv, bench (16 of 16), crossings (16 of 16, with ``CTRL.SEN_RST`` as a synchroniser), antenna, placement, power, coverage (99.6% of lines, 98.7% of branches), parasitics, electrical (28 of 28), corners, grid, gatesim (22 of 22), clocks (21 of 21), constrained, exceptions, sdc, ir, macros, rtl, mutants (27 of 30 and 19 of 20, the four survivors of release 1.3), lvs (25 of 25) and goals. The project's own checks in ``make signoff`` passed: scan shift (4,799 flops at 40 ns), reset-X, BIST on the final netlist (6,163 cycles), current density, TopMetal2 spacing, keep-out in the GDS, the floorplan check of the final database with its bad case failing in every group, the views (13) and both bus benches.

Why it fails
------------

Output budget of ``bist_pass`` (``func`` and ``mbist``) and ``spi_miso`` (``mbist``). Both outputs have 2.0 ns of tester budget counted from the source of ``clk``, so the launch clock's latency stays in the path. The data path is 4.12 ns at the slow corner (clock to output 0.39 ns, a buffer 0.16 ns, the pad into 5 pF 3.57 ns), so the register's clock must arrive by 3.58 ns. In r15b the mean arrival of ``clk`` at the registers is 3.909 ns (sign-off's ``clock_arrival_clk_func_slow_1p08V_125C_ns``), and the tree builder's trees are up to 22 buffers deep (``make power-tables``). The pad's ``p2c`` reaches the root of the register tree, ``clkbuf_0_core_clk`` 2 mm away at the die's centre, at 1.387 ns through two far-load buffers of the clock stage and a long-wire buffer of placement (``clock_far_1``, ``wire13366``, ``clock_far_99``). ``bist_pass``'s register takes its clock 2.3 mm from its clock gate, through an ECO load buffer and a far-load buffer, at 3.897 ns, 0.316 ns too late. ``spi_miso``'s register takes it at 3.687 ns through its own multiplexer, whose tap wire came out at 0.762 ns, 0.105 ns too late. r14's figures put its mean near 3.47 ns: ``bist_pass`` 0.477 ns before the mean with at least +0.584 ns of slack in ``func``. With sign-off's means of 3.909 ns in ``func`` and 3.893 ns in ``mbist``, the 0.5 ns band of the port registers lets the two clocks come as early as 3.41 and 3.39 ns, so each register could meet its budget with at most 0.17 ns to spare and the +0.30 ns target not at all: the tree itself must arrive earlier. An ECO step was tried that copies the clock gate beside the register and taps it from the register tree within 700 um (trial t1, on r15b's ECO database); the nearest net of the tree there arrived at 3.683 ns, which with the gate's 0.230 ns would put the register after its present 3.807 ns on that extraction, so the step was not kept. Trial c2 ran the tree stage on r15's placement with the clock stage's far-load rule left off loads that are themselves tree buffers: 53 far-load buffers instead of c1's 99, and a mean arrival estimated at placement of 3.804 ns against c1's 4.087 ns, with the ``spi_miso`` register 0.255 ns before it. It was not routed or signed off, and the committed clock stage is unchanged.

Hold at ``u_core.u_line_buffer.newest[27]`` and ``newest[17]`` (-0.052 ns and -0.012 ns at the fast corner, every mode). The launch clock of ``u_core.u_bank1.g_macro[0].read_word[27]`` and the line buffer's capture clock part below the tree's second level, 0.685 ns apart. The ECO's first round repaired hold in a session that loads both corners and read 0.150 ns after its repair. ``make hold-alone`` (``flow/hold_alone.tcl``), a session of the fast corner alone on the ECO's final database and extraction, reads the two misses exactly as sign-off does (-0.052 ns in each mode). The repair was not yet moved into such a session.

Metal3 density. The window from (800, 1600) to (1600, 2400) holds 24.40% of Metal3 and fill (``make density-windows``; r14 25.20% in the same window). Fill keeps clear of the nets of the 20 worst setup endpoints of ``func`` and ``mbist`` at the slow corner, 145 and 146 nets here from -0.316 ns (2,969 wire lines), and that window lies where the clock trunk and the failing paths run.

Targets
-------

Figures are sign-off's of r15b and r14 unless the source says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3.2 (r15b)
     - Release 1.3.1 (r14)
     - Source
   * - workload power
     - at most 42.0 mW at the slow corner
     - 29.22 mW
     - 29.02 mW
     - sign-off power
   * - clock tree class
     - at most 11.0 mW
     - 7.39 mW (1,689 cells)
     - 7.28 mW (1,762 cells)
     - sign-off power, ``make power-tables``
   * - other classes
     -
     - sequential 7.97, macros 6.09, pads 6.23, combinational 1.55 mW
     - 7.97, 6.09, 6.23, 1.45 mW
     - sign-off power
   * - hold cells in the final database
     - at most 700
     - **1,171 ``hold*``, missed** (426 at the tree stage, 151 at global route, 594 in the ECO's first round)
     - 723 ``hold*``
     - ``make power-tables``
   * - core clock, ``func`` and ``mbist``
     - setup at least +0.30 ns (slow), hold at least +0.10 ns (fast)
     - **setup -0.316 ns at ``bist_pass`` in both, -0.105 ns at ``spi_miso`` in ``mbist``; hold -0.052 ns, failed**
     - setup +0.584 ns and +0.158 ns, hold +0.127 ns
     - sign-off slack
   * - ``scan_shift``
     - 25 MHz, hold at least +0.10 ns
     - setup +4.975 ns, **hold -0.052 ns**
     - +4.663 ns, +0.127 ns
     - sign-off slack
   * - output bus
     - 1.5 ns of setup (slow) and of hold (fast) a bit
     - +1.836 ns setup (slow), +1.935 ns hold (fast); hold at slow +0.456 ns, setup at fast +0.919 ns
     - +1.930, +1.901, +0.365, +0.961 ns
     - ``make bus-window``
   * - port registers
     - within 0.5 ns of the mean clock arrival
     - 0.436 ns (sign-off's ``port_skew_ns``)
     - 0.477 ns
     - sign-off clocks
   * - clock pins
     - slew at typ at most 150 ps
     - 115.9 ps at the registers; two macro clock pins at 151.1 ps, which the item leaves out
     - 115.6 ps
     - sign-off clocks, ``make power-tables``
   * - slew, load, fanout
     - Liberty and constraint limits
     - no miss
     - no miss
     - sign-off electrical
   * - swap to set clear
     - under 760 cycles, no lost event
     - 726 cycles, 0 lost
     - 726, 0
     - bench ``+test=workload``
   * - static drop
     - under 2% per rail at 1.25 times peak
     - VDD 0.235%, VSS 0.168%
     - 0.189%, 0.161%
     - ``make grid``
   * - density windows
     - every 800 um window in its range
     - **Metal3 24.40% from (800, 1600) to (1600, 2400), failed**; Activ 25.74%
     - Metal3 25.20%
     - ``make density-windows``, sign-off drc
   * - DRC
     - no marker, no waiver
     - **one ``M3Fil.h`` marker**; the kit's extra rules not run
     - none
     - sign-off drc
   * - LVS
     - clean, no waiver
     - 25 of 25
     - 25 of 25
     - sign-off lvs
   * - scan, BIST, reset
     - on the final netlist
     - 4,799 flops shift at 40 ns; BIST in 6,163 cycles; no control output unknown
     - the same
     - ``make checks``
   * - gate simulation, coverage, mutants
     - 22 runs; 90%; 26 of 30 and 14 of 20
     - 22 of 22; 99.6% and 98.7%; 27 of 30 and 19 of 20
     - 22 of 22; 99.5% and 98.7%; 27 and 19
     - sign-off gatesim, coverage, mutants

Reports
-------

Run from r15b's checkout, brought to the main branch's later commits (documents and the ``hold-alone`` report alone), on r15b's folders after the recording run.

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - ``make grid``
     - PASS; drop VDD 0.188% (2.027 mV) and VSS 0.134% at the peak of 29.22 mW, 0.235% and 0.168% at 1.25 times it; the drop maps in ``doc/images`` are redrawn from it
   * - ``make density-windows``
     - FAIL; Metal3 24.40% as above; lowest Activ 25.74%, Metal1 37.11%, Metal2 27.07%, Metal4 25.82%, Metal5 26.50%
   * - ``make bus-window``
     - worst bit at slow +1.836 ns setup and +0.456 ns hold, at typ +1.279 and +1.358 ns, at fast +0.919 and +1.935 ns; stable 6.636 ns before and 2.006 ns after each rising ``out_clk`` edge at slow, 5.719 and 3.485 ns at fast
   * - ``make endpoints``
     - every session equal to sign-off's worst slack (setup -0.316 ns in ``func`` and ``mbist``, +4.975 ns in ``scan_shift``; hold -0.052 ns in every mode)
   * - ``make hold-alone``
     - -0.052 ns in every mode, as sign-off
   * - ``make power-tables``
     - PASS; 1,689 clock tree cells, 1,171 ``hold*`` cells
   * - ``make fill-coupling``
     - with the drawn fill, setup -0.318 ns at ``bist_pass`` (``func`` and ``mbist``) and -0.108 ns at ``spi_miso`` (``mbist``), hold -0.028 ns at ``newest[27]`` (every mode), one-sided hold -0.114 ns; with fill beside every segment -0.724 ns at ``bist_pass``. Only the paths that already miss have a negative bound.
   * - ``make check-views-bad``
     - every bad view failed for its own fault

Not done
--------

- The output budget, hold and density misses above were not repaired. Each needs the clock stage or the ECO's hold session changed and a new layout run, which did not fit in the session.
- The kit's extra DRC rules were not run on r15b's GDS.
