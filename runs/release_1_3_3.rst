Release 1.3.3
=============

Release 1.3.3 has the RTL of release 1.3.2, with the sensor stop (run record RTL freeze, Release 1.3.2), and a new layout. The flow changes at the clock stage, in the ECO and in the fill, each aimed at one of release 1.3.2's three sign-off failures (run record Release 1.3.2). Run r16 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``0f5a608`` with ``build/`` on a new folder, started at 02:50 (UTC, 28 December). It built synthesis to routing and stopped at 04:16 in the ECO's setup round, where OpenROAD 26Q2 ended with a segmentation fault in ``rsz::Resizer::estimateSlewsAfterBufferRemoval``. Commit ``c63464c`` runs that round without buffer removal. Run r16b is the same command in r16's checkout brought to ``c63464c``: the stages through routing kept their hashes and were not redone, and the ECO, the GDS, the views and sign-off ran again, 04:51 to 06:48, when sign-off printed its verdict. It failed the port band by 6.7 ps. Run r16c is the release's layout: in a clone of commit ``3d3632c`` brought to ``2615c82``, with a copy of r16b's ``build/flow``, the ECO's band round ran on r16b's routed database with the command lines of the ``eco`` target's tail (the band round, the last extraction and the load report), then ``make final views`` and ``signoff run signoff/kolyma_efc.toml -j 6 --record``, with the release bars beside it in the same checkout, 06:12 to 07:46.

Commits:

- ``36ea7f5``: far-load buffers no longer go beside loads that are tree buffers; the ``bist_pass`` register takes its clock through a copy of the BIST clock gate beside it; the taps of the clock cells share ``tap_clock_input``.
- ``fad2690``: the ECO sets the clock delay of the ``bist_pass`` and ``spi_miso`` registers on the routes (``port_clock.tcl``) and repairs hold in a round of its own with the fast corner alone (``eco_hold.tcl``).
- ``d3b34eb``: Metal3 and Metal4 fill keep closer to other metal.
- ``0f5a608``: clock gates of large branches that come late are tapped again near the root.
- ``c63464c``: the ECO's setup round runs without buffer removal.
- ``3d3632c``, ``2615c82``: the ECO's band round delays a test clock multiplexer whose port registers come more than 0.45 ns before the mean.

Sign-off
--------

Run r16c printed::

    PASS  slack        63 of 63 items passed, 520 s
    PASS  clocks       21 of 21 items passed, 781 s
    OPEN  routing      5 of 6 items passed, 904 s
    PASS  drc          3 of 3 items passed, 3276 s
    PASS  lvs          25 of 25 items passed, 3420 s
    SIGNOFF OPEN kolyma_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and the release bars beside it::

    FAIL  routing      5 of 6 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 1501 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL kolyma_efc (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The routing item is the tool's count of the 50 bond pads on TopMetal2 (``signoff/pending``). The band round added one ``sg13g2_buf_2`` ahead of the ``sen_clk`` multiplexer's ``clk`` input (the earliest port register 0.507 ns before the mean of 3.526 ns) and none at the SPI multiplexer (0.313 ns after it). The port registers now lie within 0.469 ns of the mean in ``func`` and 0.456 ns in ``mbist``, both at the ``bist_pass`` register. Hold from the sensor pins in the test modes fell from +0.163 ns to +0.060 ns at the slow corner, which is sign-off's worst hold (``hold_slack_ns``); at the fast corner it stays +0.125 ns. The project's own checks after sign-off (scan shift, reset-X, BIST on the final netlist, current density, TopMetal2 spacing, keep-out in the GDS, the floorplan check and its bad case, the views and both bus benches) were run in r16c's checkout and all passed (``make -k checks check-views test-floorplan-check bus-bench bus-bench-bad``, exit status 0).

Run r16b, before the band round, printed::

    PASS  slack        63 of 63 items passed, 396 s
    FAIL  clocks       20 of 21 items passed, 738 s
            fail port_skew/mbist/slow_1p08V_125C/clk: 0.5067 ns (at most 0.5), u_core.u_sensor_if.input_x[5]$_DFF_P_/CLK at 3.02, mean 3.526; 6 of 84 port registers over
    OPEN  routing      5 of 6 items passed, 835 s
    PASS  drc          3 of 3 items passed, 3237 s
    PASS  lvs          25 of 25 items passed, 3450 s
    SIGNOFF FAIL kolyma_efc (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and the release bars beside it (06:45)::

    FAIL  routing      5 of 6 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 1326 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.22958, recorded as -0.31608 (within 0.2)
    SIGNOFF FAIL kolyma_efc (not signed off): 27 passed; failed: routing, clocks, record; not applicable: frozen, rebuilt, levels, faults

The release bars ended before the recording run wrote ``runs/signoff.csv``, so their record check read r15b's figures. Every other check passed in both: lock, design, size, structure, equiv, bench (16 of 16), crossings (16 of 16), antenna, placement, parasitics, electrical (28 of 28), corners, grid, power (28.88 mW), coverage (99.6% and 98.7%), gatesim (22 of 22), macros, constrained, exceptions, sdc, rtl, ir, mutants (27 of 30 and 19 of 20, with release 1.3's survivors) and goals. The project's scan shift (4,799 flops), reset-X and BIST (6,163 cycles) checks on the final netlist passed.

Output budget
-------------

``bist_pass`` and ``spi_miso`` have 2.0 ns of tester budget counted from the ``clk`` pin, and the path from the register's clock pin to the pin takes 4.12 ns at the slow corner, so the register's late clock arrival must be 3.58 ns or less. Sign-off also holds each port register's midway arrival (between early and late, which the 5% derates part by about 0.35 ns) within 0.5 ns of the mean midway arrival of ``clk``. With r15b's mean in ``mbist``, 3.893 ns, the band asked for a late arrival of at least 3.59 ns: the two bounds left no room, and no placement of the two registers' clocks alone could pass.

The mean was late because of one branch. Trial c3 routed the clock stage of the first two commits on r15b's placement and ran the ECO's first round. A timing session that groups the registers by the clock cell above them, on c3 and on r15b, read:

.. list-table::
   :header-rows: 1

   * - Registers below
     - Count
     - r15b
     - c3 at placement
     - c3 at global route
     - c3 after the ECO's first round
     - r16b
   * - ``u_line_buffer.u_shift_gate``
     - 1,374
     - 4.812
     - 4.258
     - 5.097
     - 5.187
     - 3.737
   * - ``u_filter.u_load_gate``
     - 150
     - 4.502
     - 3.960
     - 4.774
     - 4.879
     - 3.823
   * - the ``clk`` pad, ungated
     - 518
     - 3.227
     - 3.219
     - 3.451
     - 3.228
     - 3.259
   * - every register (mean)
     - 4,869
     - 3.893
     - 3.621
     - 4.137
     - 3.988
     - 3.526

Times are midway arrivals in ns at the slow corner in ``mbist``, from ``make clock-groups`` on the final databases of r15b and r16b and from the same session on c3's databases, with the estimate at placement and at global route where named. Both gates hung on ``clock_far_12``, a far-load buffer beside them, driven from ``clkbuf_leaf_6_core_clk`` a long way off. On the routes that leaf drove 0.617 pF where the estimate at placement gave 0.222 pF, and its delay and the far-load buffer's came to 1.35 ns against the estimate's 0.62 ns. The trunk above and the gate's own subtree below matched the estimate to 10 ps. The clock stage had tuned the taps of the output registers and the test multiplexers against the estimate's mean, which was 0.3 ns early.

The clock stage now taps each clock gate of 100 registers or more whose registers come 0.1 ns or more after the mean again, within 400 um of the gate, where the estimate holds (trial c6 on r15b's placement: the line buffer's gate on ``clknet_2_3_1_core_clk``, the filter's on ``clknet_3_5_1_core_clk_regs``, and the mean at global route 3.844 ns, against c3's 4.137 ns there). The two output registers are left early at the clock stage, and ``port_clock.tcl`` sets their delay on the routes to the middle of the window between the band and the budget. On r15b's final database it read exactly what sign-off read (mean 3.893 ns, ``bist_pass`` -0.316 ns, ``spi_miso`` -0.105 ns).

In r16b ``port_clock.tcl`` read a mean of 3.528 ns in ``mbist``. The ``bist_pass`` register came at 2.598 ns (window 3.177 to 3.436 ns) and took 6 more buffers of 0.122 ns; the ``spi_miso`` register came at 3.193 ns (window 3.206 to 3.581 ns) and took one of 0.185 ns. ``make clock-groups`` on the final database reads a mean of 3.526 ns, as sign-off does, with the line buffer's 1,374 registers at 3.737 ns and the filter's 150 at 3.823 ns (r15b: 4.812 and 4.502 ns). Sign-off's slack check passes every item: the ECO's setup round read +0.176 ns at ``bist_pass`` before its repair and +0.235 ns after it, under the +0.30 ns target.

The clocks check fails one item by 6.7 ps: in ``mbist`` at the slow corner the sensor's input registers below the ``sen_clk`` multiplexer come 0.5067 ns before the mean (``u_core.u_sensor_if.input_x[5]`` at 3.02 ns against 3.526 ns, 6 of 84 port registers over 0.5 ns). The clock stage tapped that multiplexer on ``clknet_1_0_2_core_clk``, a net of the trunk, for its port registers to meet the mean as the estimate read it (3.592 ns against 3.641 ns). The estimate reads the wire from such a tap late, as it did for the output registers, and the mean itself came out 0.115 ns earlier than estimated. Only the two output registers have their clock set again on the routes.

Hold at the fast corner
-----------------------

The ECO's first round loads both corners, and with both loaded a clock's latency mixes them. On r15b it read 0.150 ns of hold after its repair, where sign-off read -0.052 ns at ``u_core.u_line_buffer.newest[27]``. The new hold round loads the fast corner alone and runs after the setup round, which loads the slow corner alone. On r15b's setup-round database it read -0.053 ns, added 21 hold buffers and left +0.115 ns after rerouting, with setup at the slow corner unchanged (trial h1).

In r16b the hold round read +0.124 ns in ``func`` and +0.142 ns in ``scan_shift`` at the fast corner before its repair, since the line buffer's branch no longer comes late, and added 16 cells. ``make hold-alone`` on the final database reads +0.125 ns in every mode, above the +0.10 ns target.

Metal3 density
--------------

The window from (800, 1600) to (1600, 2400) lies over the SRAM strips, where only the gaps between macros take fill below Metal5. A refill of the net keep-out in windows under 26% raised Metal3 there from 24.40% to 24.47% (trial f1), and with no net keep-out at all the window read 24.65%, so the keep-out was not the cause and the refill was dropped. With Metal3 fill 0.75 um from other metal at a 5.7 um pitch (was 1.0 um at 6.2 um) and Metal4 1.0 um at 6.2 um (was 1.5 um at 6.5 um), r15b's GDS reads 26.85% and 33.85% in that window, and every window of every layer passes (trial f2).

In r16b every window passes (``make density-windows``): the lowest are Activ 25.73%, Metal1 37.13%, Metal2 27.30%, Metal3 27.20%, Metal4 34.59% and Metal5 25.77%, the last four in the window from (800, 1600) to (1600, 2400).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Result
   * - c2, c5
     - tree stage on r15b's placement, far-load buffers left off tree buffers
     - 53 far-load buffers (99 before); mean estimated at 3.804 ns (4.087 before)
   * - c3
     - c2's clock stage with the ``bist_pass`` gate copy and both output registers aimed 0.3 ns before the mean, routed, then the ECO's first round and ``port_clock.tcl``
     - mean 3.988 ns in ``mbist`` (later than r15b); ``bist_pass`` register at 2.993 ns, ``spi_miso`` register at 3.688 ns with -0.106 ns; no window for either; ``eco.tcl`` added 4 buffers ahead of the gate copy and routed them. Stopped in the setup round.
   * - c6
     - ``0f5a608``'s clock stage on r15b's placement, to global route
     - as above; the mean at placement 3.641 ns
   * - h1
     - ``eco_hold.tcl`` on r15b's setup-round database
     - as above
   * - f1, f2
     - fill on r15b's sealed GDS
     - as above

Not done
--------

- The reports after sign-off (grid, bus window, power tables, endpoints, fill coupling, bad views) were run on r16b, not on r16c, whose layout differs by one buffer and two nets. Their figures are in the README and ``runs/runs.csv``.
- r16c is not one ``make signoff`` from a fresh clone: it is r16b's database with the band round applied, and the ``eco`` target as committed (band round included) was not run from the start.
- Hold from the sensor pins at the slow corner (+0.060 ns) is under the +0.10 ns target, and setup at ``bist_pass`` (+0.230 ns) under the +0.30 ns target.
- The kit's extra DRC rules were not run on r16b's GDS.
