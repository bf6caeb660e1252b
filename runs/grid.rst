Grid reports
============

The core grid of Kolyma-EFC is fed from the ten core supply pads on the short edges through the ring, TopMetal1 and TopMetal2 straps of 10 um at 60 um, Metal1 rails, and 2 um Metal5 straps at 40 um over the SRAM macros. Its reports were made for run r7, the whole sign-off of a fresh clone of commit ``4b4a8ab`` (``build/signoff/kolyma_efc`` in the clone), and for the database that r7 judged, ``6_final.odb`` of the ``base`` variant. The target checks the database against the run's list of inputs (sha256 ``f0e3e823...``) before it reads anything else. It was run in the clone with its defaults (``GRID_SIGNOFF=build/signoff/kolyma_efc``, ``GRID_OUT=build/grid``)::

    make grid

It ran for 75 s and ended with::

    PASS grid: drop 0.32% at 1.25 times peak, current density within 70% of the limits, Metal5 13.0% taken over the macros, no overflow or failing path traced to the grid

Every figure below is taken from ``build/grid/grid.txt`` of the clone. The pictures in ``doc/images`` are now those of run r10 (section Release 1.2.1).

Release 1.2.1
-------------

Run r10 (release 1.2.1, a fresh clone of commit ``ea88c89``) rebuilt both layouts byte-equal to r9. ``make grid`` on the ECO's sign-off run in the r10 checkout, with release 1.1's global route log, took 96 s and gave r9's lines::

    make grid FLOW_VARIANT=bus_phase GRID_SIGNOFF=build/signoff/kolyma_efc_bus_phase GRID_OUT=build/grid_bus_phase \
        GRID_GRT_LOG=build/flow/logs/ihp-sg13g2/kolyma_efc/base/5_1_grt.log

    VDD   2.804    0.260   3.505     0.325    2        1.551           clkbuf_4_4_0_core_clk_regs VDD  (1216.56, 1605.99)
    VSS   2.570    0.238   3.212     0.297    2        1.647           clkbuf_6_4_0_core_clk_regs VSS  (430.8, 1496.49)
    PASS grid: drop 0.32% at 1.25 times peak, current density within 70% of the limits, Metal5 13.0% taken over the macros, no overflow or failing path traced to the grid

The drop maps in ``doc/images`` are that run's ``drop_vdd.png`` and ``drop_vss.png`` from ``build/grid_bus_phase``, copied by hand, because in the clone ``make doc-grid-images`` would write into the clone's own ``doc/images``.

Release 1.2
-----------

The ECO removes 133 delay cells and adds four, and the grid is unchanged. ``make grid`` on the ECO's sign-off run in the r9 checkout, with release 1.1's global route log::

    VDD   2.804    0.260   3.505     0.325    2        1.551           clkbuf_4_4_0_core_clk_regs VDD  (1216.56, 1605.99)
    VSS   2.570    0.238   3.212     0.297    2        1.647           clkbuf_6_4_0_core_clk_regs VSS  (430.8, 1496.49)
    PASS grid: drop 0.32% at 1.25 times peak, current density within 70% of the limits, Metal5 13.0% taken over the macros, no overflow or failing path traced to the grid

The drop maps were not drawn again for r9.

Release 1.1
-----------

``make grid`` was run again in the checkout of run r8 (release 1.1, commit ``9938a25``) with the same defaults, on r8's ``6_final.odb`` (sha256 ``a12c43726bb54272...``), and ended with the same line as on r7::

    PASS grid: drop 0.32% at 1.25 times peak, current density within 70% of the limits, Metal5 13.0% taken over the macros, no overflow or failing path traced to the grid

.. list-table:: Grid figures, r7 and r8
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - peak power (mW)
     - 49.27
     - 49.44
   * - ``VDD`` drop at peak, at 1.25 times peak (%)
     - 0.256, 0.320
     - 0.260, 0.324
   * - ``VSS`` drop at peak, at 1.25 times peak (%)
     - 0.248, 0.311
     - 0.238, 0.297
   * - worst current density share of the 70% (a Metal1 rail)
     - 39.3
     - 40.7
   * - worst via share (a TopVia2 cut of the south ``VSS`` join)
     - 13.6
     - 13.6
   * - Metal5 tracks taken over the SRAM strips (%)
     - 12.9 to 13.0
     - 12.9 to 13.0
   * - signal wire on Metal5 over the macros (um, nets)
     - 1037.6, 7
     - 7.6, 1

The worst nodes moved to clock buffers of the register tree (``clkbuf_4_4_0_core_clk_regs`` for ``VDD`` at (1216.56, 1605.99), ``clkbuf_6_4_0_core_clk_regs`` for ``VSS`` at (430.8, 1496.49)). Global routing again ended with no overflow, and one setup path of the sign-off reports runs through a row of macros (``spi_cs_n`` to ``u_core.u_spi_slave.shift_out[15]``, 13.049 ns in ``func``), on no Metal5 over a macro. The sections below give r7's reports. The drop maps in ``doc/images`` are now r8's, copied by hand from the checkout's ``build/grid``.

Peak and static drop
--------------------

The peak is the bench's sustained workload at 100 Mevent/s with 10 us windows, which the power check gives as 49.27 mW on the run ``test=workload``, mode ``func``, at the slow corner. The drop solve carries 43.00 mW of it on the core rails, because the pads' own 6.22 mW is left out, as in sign-off. The solve holds the supply pads at 1.08 V and 0 V and the grid is resistive, so static drop is linear in the currents and the drop at 1.25 times peak is 1.25 times the solved drop. The measured peak is half the plan's estimate of 0.1 W, for which the strap pitch was chosen.

.. list-table::
   :header-rows: 1

   * - Rail
     - At peak (mV)
     - At peak (%)
     - At 1.25 times peak (mV)
     - At 1.25 times peak (%)
     - Worst node, at (um)
   * - VDD
     - 2.766
     - 0.256
     - 3.458
     - 0.320
     - ``clkbuf_4_4_0_core_clk_regs`` (1216.56, 1605.99)
   * - VSS
     - 2.683
     - 0.248
     - 3.354
     - 0.311
     - ``clkbuf_6_4_0_core_clk_regs`` (430.8, 1496.49)

The limit is the specification's 2% at 1.25 times peak. Both worst nodes lie at strip 2, the VDD one in the gap between its macros and the VSS one at its west end. Fill cells share these nodes, and the report names the cell that is not fill.

.. figure:: ../doc/images/drop_vdd.png
   :width: 45%

   VDD drop at peak on r10 (release 1.2.1's layout), worst node of each 4 um bin. Each macro takes the colour of its worst supply pin, and the ring marks the worst node.

.. figure:: ../doc/images/drop_vss.png
   :width: 45%

   VSS drop at peak on r10, drawn in the same way.

Power by class
--------------

The classes are taken from the power check's own split of clock and sequential instances and from the LEF class of each master. Their sums agree with the run's figures. The kit's rows need no tap cells, so that class holds only fill and antenna diodes.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
     - Share (%)
   * - clock tree
     - 1673
     - 16.748
     - 34.0
   * - SRAM macros
     - 9
     - 12.611
     - 25.6
   * - sequential
     - 4859
     - 12.107
     - 24.6
   * - pads
     - 449
     - 6.222
     - 12.6
   * - combinational
     - 26003
     - 1.582
     - 3.2
   * - fill, tap and antenna
     - 593691
     - 0.000
     - 0.0

Each SRAM's power comes from the slow-corner Liberty of its master that the power check read (``RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C`` and ``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C``), so these are characterized figures, not estimates. Set 0 (``u_bank0``) draws more than set 1 during this workload.

.. list-table::
   :header-rows: 1

   * - Instance
     - Strip
     - Power (mW)
     - Share of total (%)
     - VDD drop at its pins (mV)
   * - ``u_core.u_bank0.g_macro[0].u_ram.u_macro``
     - 2
     - 2.208
     - 4.5
     - 1.847
   * - ``u_core.u_bank0.g_macro[1].u_ram.u_macro``
     - 2
     - 1.671
     - 3.4
     - 1.807
   * - ``u_core.u_bank0.g_macro[2].u_ram.u_macro``
     - 1
     - 1.451
     - 2.9
     - 1.508
   * - ``u_core.u_bank0.g_macro[3].u_ram.u_macro``
     - 1
     - 1.615
     - 3.3
     - 1.456
   * - ``u_core.u_bank1.g_macro[0].u_ram.u_macro``
     - 3
     - 1.702
     - 3.5
     - 1.592
   * - ``u_core.u_bank1.g_macro[1].u_ram.u_macro``
     - 3
     - 1.360
     - 2.8
     - 1.595
   * - ``u_core.u_bank1.g_macro[2].u_ram.u_macro``
     - 4
     - 1.285
     - 2.6
     - 1.136
   * - ``u_core.u_bank1.g_macro[3].u_ram.u_macro``
     - 4
     - 1.233
     - 2.5
     - 1.132
   * - ``u_core.u_out_fifo.u_ram.u_macro``
     - beside strip 2
     - 0.086
     - 0.2
     - 1.987

Current density
---------------

``checks/current_density`` judges the run's segment currents at 1.25 times peak against 70% of the kit's limits, after it has compared them with ``DCCURRENTDENSITY`` in the technology LEF. The target runs it with ``--summary``, which writes the worst segment or via array of each net and layer. The shares below are of the 70% allowance, so 100% would be the limit.

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD (%)
     - VSS (%)
     - Layer
     - VDD (%)
     - VSS (%)
   * - Metal1
     - 39.3
     - 22.3
     - Via1
     - 1.9
     - 1.4
   * - Metal2
     - 2.6
     - 2.7
     - Via2
     - 1.9
     - 1.4
   * - Metal3
     - 0.5
     - 0.6
     - Via3
     - 1.9
     - 1.4
   * - Metal4
     - 4.3
     - 2.1
     - Via4
     - 1.9
     - 1.4
   * - Metal5
     - 5.2
     - 3.0
     - TopVia1
     - 2.0
     - 1.6
   * - TopMetal1
     - 2.2
     - 4.8
     - TopVia2
     - 1.3
     - 13.6
   * - TopMetal2
     - 4.4
     - 3.4
     -
     -
     -

The worst line is a 0.44 um Metal1 rail near the worst VDD node (0.121 mA of 0.44 mA). The worst via is a single TopVia2 cut in the south VSS ring at (1153.47, 352.95) um, at 0.95 mA of 10 mA. The pad joins place their TopVia2 cuts one by one, so each cut is judged alone.

Cost to routing
---------------

Over the macros Metal5 is the only signal layer, and the plan allows the grid a quarter of its tracks there. A track counts as taken over the length where a minimum-width wire on it would break the LEF spacing to a supply shape on Metal5.

.. list-table::
   :header-rows: 1

   * - Row of macros
     - Metal5 tracks
     - Taken by the grid (%)
     - Signal wire on Metal5 (um)
   * - strip 1
     - 1836
     - 12.9
     - 0.0
   * - strip 2
     - 1836
     - 12.9
     - 11.3
   * - output FIFO
     - 524
     - 13.0
     - 0.0
   * - strip 3
     - 1836
     - 12.9
     - 1026.2
   * - strip 4
     - 1836
     - 12.9
     - 0.0

The router put 1037.6 um of signal wire on Metal5 over the macros, on 7 nets, out of 367,873 um on Metal5 in all. The most is 407.3 um of ``u_core.bank1_rdata[44]``, the output of ``u_core.u_bank1.g_macro[1].read_word[12]``, followed by 288.1 um of ``net11289``, which reaches ``B_MEN`` and ``B_WEN`` of ``u_core.u_bank1.g_macro[1].u_ram.u_macro``. Of the 3425 signal nets that run through a row of macros, only these seven cross a macro on Metal5. Global routing ended with no overflow on any layer, with Metal5 at 4.11% usage::

    Metal5         1325725         54501            4.11%             0 /  0 /  0
    Total          3298398        317196            9.62%             0 /  0 /  0

The target reads the 70 setup paths that the sign-off reports list at the slow corner (30 in ``func``, 20 each in ``mbist`` and ``scan_shift``) and looks for a net that runs through a row of macros. One path does: ``spi_cs_n`` to ``u_core.u_spi_slave.shift_out[15]`` in ``func``, with 13.266 ns of slack, through ``net12803`` in strip 4. None uses Metal5 over a macro and none fails, so neither an overflow nor a worst path is traced to the grid. The worst path in ``func`` and ``mbist`` (0.166 ns) runs through no row of macros.

Changes from r5
---------------

r5 was judged on a layout built before the last changes to the ECO, which now sizes more drivers in its first round and adds a third round on an extraction of the rerouted result (Closure: the clean-checkout run, Load limit). The grid is the same, so the drop moved by 2 uV at most, and the current densities and the track shares did not move. The signal wire on Metal5 over the macros more than doubled. All of the increase lies in strip 3, where ``u_core.bank1_rdata[44]`` and ``u_core.bank1_rdata[108]`` now cross the macros as well. Which ECO step moved these nets was not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r7
   * - VDD drop at 1.25 times peak (mV)
     - 3.456
     - 3.458
   * - power of the classes (mW)
     - 49.271
     - 49.269
   * - fill, tap and antenna cells
     - 593699
     - 593691
   * - segments judged for current density
     - 1253722
     - 1253780
   * - signal wire on Metal5 over the macros (um)
     - 474.7 on 5 nets
     - 1037.6 on 7 nets
   * - signal nets through the rows of macros
     - 3422
     - 3425
   * - slack of the one setup path through a row (ns)
     - 13.147
     - 13.266

Bad cases
---------

``make grid-bad``, run in the clone after ``make grid``, runs the report on a copy of r7 with its drop solve taken out, and on one whose VDD voltages have a broken line. Both failed, as they must::

    FAIL grid: missing .../bad/grid/missing/power/instances.tsv, ... .../bad/grid/missing/ir/VDD.voltage.csv, ...
    FAIL grid: VDD.voltage.csv:7 cannot be read (could not convert string to float: 'none'): ANTENNA_1,VDD,Metal1,1194.9600,none,1.077884
    the grid reports failed on both bad runs, as they must

The bad cases of ``make checks-bad``, the current-density ones among them, were not run on r7.

Not covered
-----------

The pads' own 6.22 mW is not in the drop solve, and the power check's activity comes from a run without cell delays, so glitch power is left out. The overflow figure is that of the flow's global route, and the incremental routes of the ECO rounds are not in it. Only the paths that the sign-off reports list were traced, not every path through the strips. The track share is counted over the macro footprints, and the stacked vias of the core grid in the channels are not counted.
