Second pass: clock tree corrections, ECO on sign-off's parasitics
=================================================================

The first whole sign-off (``signoff_run.rst``) left setup on the output bus, slew and load behind hold delay cells, a BIST clock root of fanout 16, two early port registers, 19 clock pins over 150 ps at the typical corner, and DRC at the pad supply joins and in the fill. Four layouts followed, each judged by a whole sign-off run with its own ``--out``: r2 after the flow changes, r3 after the first ECO round and the new fill, r4 and r5 after the second and third ECO rounds. r5 is the layout in ``build/flow/results/.../base`` and the run recorded in ``runs/signoff.csv``. The runs read a copy of the flow's results (``-D variant=r2`` and so on), so that the next flow run could start beside them. The extra DRC rules are left out of every run (see the end of this record).

Flow changes (r2)
-----------------

The chain is now stitched after the output registers move beside their pads. The BIST clock root and any other clock net over 8 loads is split, and every clock load over 250 um from its driver gets a buffer beside it. The tree builder had hung registers beside the SRAMs and the output pads directly on H-tree nodes 600 to 900 um away::

    0.266 u_core.u_bank1.g_macro[1].read_word[29]$_DFF_PN0_/CLK loads=6 drv=clkbuf_6_45_0_core_clk_regs/X
    0.260 u_core.u_output_port.out_data[13]$_DFF_PN0_/CLK loads=6 drv=clkbuf_6_45_0_core_clk_regs/X

``global_route.tcl`` runs ``repair_design`` after the flow's hold repair. The pad supply joins are drawn as strips of at most 25 um and skip the grid's own TopVia2 places.

In r2 the fanout, the clock slew, TV2 and the slits passed, and the hold delay cells no longer broke slew or load. Sign-off then read three new misses: 50 TopMetal2 edges of the strips off the 5 nm grid, a power source between two strips, and 48 of 84 port registers over the band in ``mbist``. The last came from the SPI registers, which in the test modes take ``clk`` through their clock multiplexer on a tree built for ``spi_sck``, 0.55 ns before the mean arrival. The far-load buffers had raised the mean.

The output bus still missed by 0.95 ns, and the reason was the flow's own bus timing, not the layout. ``bus_timing.tcl`` extracted with the platform's rules and no scaling, and gave ``out_data[7]`` 1.3 ns more setup than sign-off, so the ECO made the chains too long (hold at the fast corner was 0.70 ns). With the kit's rules and capacitance scaled by 1.12 and 0.88, as sign-off does, it read the same slack to the picosecond::

    build/bus_check/bus_slow.txt: out_data[7] -0.952213 3.807172     (sign-off: -0.952215)
    build/bus_check/bus_fast.txt: out_data[7]  2.941274 0.703381     (sign-off hold: 0.703381)

ECO round one (r3)
------------------

``make eco`` now extracts in a session of its own (extraction drops the router's patches, and the router then stopped with DRT-1010 on the edited database), repairs slew, load, setup and hold on those parasitics, delays the SPI multiplexer's ``clk`` input by 0.41 ns, and then sizes the bus chains from the new bus timing. The strips of the pad joins are snapped to a 10 nm grid, which needed a new floorplan, so r3 is a full flow run. ``fill.py`` was rewritten at the same time (``fill_density.rst``).

In r3 every setup and hold check passed, the density deck passed, and ir passed with a source on each strip. Left over: one port register (``u_core.u_spi_slave.shift_out[15]``) 0.77 ns early, which timing repair had given a clone of the SPI clock multiplexer that the delay did not reach, 14 SRAM inputs over their 0.595 ns slew limit at the slow corner (worst ``A_ADDR[8]`` 0.729 ns), and 23 register outputs over 300 fF (worst 360.5 fF). ``repair_design`` on SPEF parasitics sizes new wires from wire load models (EST-0027) and had left these long nets alone.

ECO round two (r4)
------------------

The SPI test clock delay goes on every copy of the multiplexer, and the driver of each pin still over its slew or load limit after ``repair_design`` is taken one size up (31 drivers, none left in the second round). In r4 every timing check passed, with the port registers within 0.473 ns of the mean, and the main and density decks found no marker with the new fill. LVS passed. Twelve SRAM inputs were still over their slew limit, driven by ``sg13g2_o21ai_1`` cells that have no larger size, and one register output was at 312 fF.

ECO round three (r5)
--------------------

Where the driver has no larger size, a buffer takes the load: an ``sg13g2_buf_4`` beside each SRAM input over its slew limit, an ``sg13g2_buf_8`` beside a driver over its load limit (12 buffers). In r5 no slew miss is left. Two register outputs are over 300 fF (``read_word[20]`` at 337.2 fF, ``read_word[4]`` at 312.1 fF at the slow corner), one of which had passed in r4: the ECO reads its own extraction from before its rerouting, and the neighbours' new wires added coupling after it. A fourth round would have to judge the loads again after routing, or leave a margin of about 15% in the upsizing.

A fourth round (r6) was started with ``set_max_capacitance 0.27`` on the whole design and stopped before its routing. The design-wide limit bound every cell, those with their own limits of up to 2.4 pF too, so the rounds took 589 drivers one size up and added 300 buffers, and 1,173 nets were due to be routed again. The margin belongs on the cells whose Liberty limit is 300 fF only. r5 stays the recorded layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - r2
     - r3
     - r4
     - r5
   * - setup, ``func`` slow (ns)
     - -0.773
     - -0.952
     - 0.166
     - 0.166
     - 0.166
   * - hold, fast (ns)
     - 0.087
     - 0.064
     - 0.061
     - 0.060
     - 0.060
   * - slew misses, slow
     - 110
     - 90
     - 14
     - 12
     - 0
   * - load misses, slow
     - 57
     - 52
     - 23
     - 1
     - 2
   * - port skew (ns, limit 0.5)
     - 0.80
     - 0.76
     - 0.77
     - 0.47
     - 0.47
   * - DRC rules failing (main and density decks)
     - 11
     - 8
     - not finished
     - 0
     - 0

r3's run was stopped once r4 was routed, after timing, ir and routing had passed and before DRC, LVS and the RTL comparison had finished.

The recorded run (r5)
---------------------

``signoff run signoff/kolyma_efc.toml -j 6 --record`` on the flow's results, 39 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 25 s
    PASS  crossings    16 of 16 items passed, 136 s
    PASS  placement    3 of 3 items passed, 154 s
    PASS  bench        16 of 16 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  grid         11 of 11 items passed, 287 s
    PASS  parasitics   3 of 3 items passed, 300 s
    OPEN  electrical   22 of 28 items passed, 308 s
    PASS  slack        63 of 63 items passed, 311 s
    PASS  corners      15 of 15 items passed, 313 s
    PASS  gatesim      22 of 22 items passed, 399 s
    PASS  power        5 of 5 items passed, 446 s
    PASS  macros       11 of 11 items passed, 447 s
    OPEN  routing      5 of 6 items passed, 467 s
    PASS  clocks       21 of 21 items passed, 470 s
    PASS  constrained  26 of 26 items passed, 470 s
    PASS  exceptions   3 of 3 items passed, 470 s
    PASS  sdc          34 of 34 items passed, 471 s
    PASS  mutants      2 of 2 items passed, 859 s
    PASS  ir           2 of 2 items passed, 865 s
    PASS  rtl          6 of 6 items passed, 1213 s
    PASS  drc          3 of 3 items passed, 1921 s
    PASS  lvs          25 of 25 items passed, 2360 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kolyma_efc (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuil

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, typical (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, typical (ns)
     - Hold, fast (ns)
   * - ``func``
     - 0.166
     - 2.291
     - 3.376
     - 0.303
     - 0.170
     - 0.060
   * - ``mbist``
     - 0.166
     - 2.291
     - 3.376
     - 0.303
     - 0.170
     - 0.060
   * - ``scan_shift``
     - 5.374
     - 7.240
     - 8.107
     - 0.303
     - 0.170
     - 0.060

Static drop at the workload's peak of 49.27 mW (cells, clock, macros 12.61 mW, pads 6.22 mW) is 0.256% on VDD (2.77 mV at ``clkbuf_4_4_0_core_clk_regs``, 1216.6, 1606.0 um) and 0.248% on VSS (2.68 mV at ``clkbuf_6_4_0_core_clk_regs``, 430.8, 1496.5 um), against 1.6% at peak. ``checks/current_density`` on that run's segment currents passes, the worst a TopVia2 cut of a south VSS pad join at 13.6% of its share of the limit. 33,581 cells are placed on 605,625 um2. The own scripts (``make checks``) pass on this layout: scan shift through 4,789 flops, four-state reset on the RTL and the netlist, BIST of all nine macros on the netlist, TopMetal2 spacing, and the final floorplan (52.0% at the frozen cell area, 55.2% with every placed cell).

Stage times at 8 threads for this layout: global placement with stitching 1:29, resizing 0:41, detailed placement 0:50, clock tree and repair 1:34, global route with repair 4:46, detailed route 20:19, fillers 0:05, ECO (extraction 0:12, first round 4:06, bus timing 0:20, chains and antennas 9:30), final report 1:19, GDS 0:11, seal ring and fill about 2:00, views 0:48.

The extra DRC rules
-------------------

On the first layout, the front-end group of the extra rules (``extra0``) and the latch-up group (``LU.c``, ``LU.c1``) ran for 93 minutes on their own (run ``so_drc_snap0``) and did not finish; the other four groups finished in 10 to 36 minutes with no marker except the slits. The whole runs therefore set ``extra_rules = false``, as a release run does over 10,000 cells, and the fill rules of the extra deck were run from a scratch copy on the fill (``fill_density.rst``). The front-end and latch-up groups have not been judged on any layout.
