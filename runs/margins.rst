Timing margins at the worst endpoints
=====================================

Kolyma-EFC signs off timing in run r7, the whole sign-off of a fresh clone of commit ``4b4a8ab``, with setup slack of 0.166 ns at the slow corner in ``func`` and ``mbist`` and 5.374 ns in ``scan_shift``, and hold slack of 0.060 ns at the fast corner in every mode. This record names the endpoints behind those figures and what limits each of them. All tables are from r7 (``build/signoff/kolyma_efc`` in the clone) and were made there with the defaults ``ENDPOINTS_SIGNOFF=build/signoff/kolyma_efc`` and ``ENDPOINTS_OUT=build/endpoints``::

    make endpoints

The six sessions took 106 s together. The same target with ``ENDPOINTS_SIGNOFF`` at the release run's folder gives its tables. It was not run there, because that run was still writing its folder.

Release 1.2
-----------

``make endpoints`` on the ECO's sign-off run in the r9 checkout matched sign-off's worst slack in every session. Setup at the slow corner still ends at ``bist_pass`` (0.374 ns), and the output bus has left the list: its bits now keep at least 1.806 ns, and the next endpoints are the bitmap writer's ``store_data`` registers from 1.280 ns. Hold at the fast corner is unchanged (0.145 ns on scan connections and hold chains).

Release 1.1
-----------

Run r8 (release 1.1, a fresh clone of commit ``9938a25``) signs off with 0.374 ns of setup at the slow corner in ``func`` and ``mbist`` and 0.145 ns of hold at the fast corner in every mode. ``make endpoints`` was run in the r8 checkout on its sign-off folder, and every session matched sign-off's worst slack. The five worst endpoints of each table follow. The full tables are ``build/endpoints`` in that checkout.

The worst setup endpoint is now ``bist_pass``, whose 2.0 ns output budget counts from the source of ``clk``, so the 3.2 ns of launch latency at the slow corner stays in its path. Then come the bits of the output bus (0.543 ns to 0.614 ns, run record Output bus) and, in ``mbist``, ``spi_miso``. ``window_cycles`` left the tables: with its hold buffers taken down, the path from ``access_address[2]`` keeps 6.102 ns (a session by hand on trial b1, whose database is r8's byte for byte). Every hold endpoint under 0.15 ns is a scan connection or a short path at the ECO's 0.15 ns margin, and the hold buffers that the ECO kept or added put most of them in the hold chain class.

.. list-table:: Setup at the slow corner, ``func``, r8
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``bist_pass``
     - ``u_core.u_bist.pass$_DFFE_PN0P_/Q``
     - 0.374
     - port budget
   * - ``out_data[13]``
     - ``u_core.u_output_port.out_data[13]$_DFF_PN0_/Q``
     - 0.543
     - port budget
   * - ``out_data[14]``
     - ``u_core.u_output_port.out_data[14]$_DFF_PN0_/Q``
     - 0.544
     - port budget
   * - ``out_data[6]``
     - ``u_core.u_output_port.out_data[6]$_DFF_PN0_/Q``
     - 0.544
     - port budget
   * - ``out_data[15]``
     - ``u_core.u_output_port.out_data[15]$_DFF_PN0_/Q``
     - 0.545
     - port budget

.. list-table:: Setup at the slow corner, ``mbist``, r8
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``bist_pass``
     - ``u_core.u_bist.pass$_DFFE_PN0P_/Q``
     - 0.374
     - port budget
   * - ``spi_miso``
     - ``u_core.u_spi_slave.shift_out[15]$_DFF_PN0_/Q``
     - 0.530
     - port budget
   * - ``out_data[13]``
     - ``u_core.u_output_port.out_data[13]$_DFF_PN0_/Q``
     - 0.543
     - port budget
   * - ``out_data[14]``
     - ``u_core.u_output_port.out_data[14]$_DFF_PN0_/Q``
     - 0.544
     - port budget
   * - ``out_data[6]``
     - ``u_core.u_output_port.out_data[6]$_DFF_PN0_/Q``
     - 0.544
     - port budget

.. list-table:: Setup at the slow corner, ``scan_shift``, r8
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``irq``
     - ``u_core.u_regs.irq$_DFF_PN0_/Q``
     - 5.278
     - port budget
   * - ``u_core.u_sync_win.u_stage1/D``
     - ``win_sync``
     - 6.622
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_sen.u_stage1/RESET_B``
     - ``rst_n``
     - 7.541
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_sen.u_stage2/RESET_B``
     - ``rst_n``
     - 7.541
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_dp.u_stage1/RESET_B``
     - ``rst_n``
     - 7.651
     - port budget

.. list-table:: Hold at the fast corner, ``func``, r8 (``scan_shift`` and ``mbist`` have the same five)
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``u_core.u_line_buffer.history[802]$_DFF_P_/SCD``
     - ``u_core.u_cell_counter.cell_counts[48]$_DFF_P_/Q``
     - 0.145
     - logic depth
   * - ``u_core.u_clear_ctrl.cl_addr[1]$_DFFE_PN0P_/SCD``
     - ``u_core.u_line_buffer.history[336]$_DFF_P_/Q``
     - 0.146
     - hold chain
   * - ``u_core.u_bank0.store_data[26]$_DFF_P_/SCD``
     - ``u_core.u_line_buffer.win_rows[179]$_DFF_P_/Q``
     - 0.146
     - hold chain
   * - ``u_core.u_bank0.store_addr[26]$_DFF_P_/SCD``
     - ``u_core.u_bank0.read_addr[4]$_DFF_P_/Q``
     - 0.147
     - hold chain
   * - ``u_core.u_max_pool.entry_short[0]$_DFFE_PP_/SCD``
     - ``u_core.u_line_buffer.history[1128]$_DFF_P_/Q``
     - 0.148
     - hold chain

How the endpoints are timed
---------------------------

``flow/endpoints.tcl`` loads one corner of one mode in each ``openroad`` session, because a generated clock's latency mixes the corners when several are loaded. It reads the Liberty that sign-off reads (standard cells from the platform, I/O pads and both SRAM macros from the kit, the SRAMs' fast view at -55 C), the run's own ``layout/final.odb``, the mode's SDC with ``::clock_tree_built`` set, and then the run's SPEF of that corner. The 5% derates, the uncertainties and the case analysis of ``test_mode`` and ``scan_en`` come from the SDC. Recovery, removal and clock gating checks are enabled as in sign-off. Setup is read at ``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``.

Each session first compares its worst slack with the run's figure in ``report.json`` and stops when they differ by more than 2 ps. The target also fails when a report holds fewer than ten endpoints or is empty. ``make endpoints-bad``, run in the clone on r7, shows both checks failing, on a figure moved by 3 ps and on an empty report::

    Error: endpoints.tcl, 35 endpoints: func setup at slow_1p08V_125C is 0.166149 ns, sign-off read 0.169149 ns
    build/endpoints/bad/empty: the report is empty or short
    endpoints: the shifted figure and the empty report failed, as they must

.. list-table:: Worst slack (ns), sign-off on r5 and r7 and ``endpoints.tcl`` on r7
   :header-rows: 1

   * - Mode
     - Check
     - Sign-off, r5
     - Sign-off, r7
     - ``endpoints.tcl``, r7
   * - ``func``
     - setup, slow
     - 0.165687
     - 0.166149
     - 0.166149
   * - ``func``
     - hold, fast
     - 0.060281
     - 0.059865
     - 0.059865
   * - ``scan_shift``
     - setup, slow
     - 5.374091
     - 5.374092
     - 5.374092
   * - ``scan_shift``
     - hold, fast
     - 0.060292
     - 0.059875
     - 0.059875
   * - ``mbist``
     - setup, slow
     - 0.165687
     - 0.166149
     - 0.166149
   * - ``mbist``
     - hold, fast
     - 0.060281
     - 0.059865
     - 0.059865

For each mode the target writes ``MODE.setup`` and ``MODE.hold`` as a table (``.tsv``) and a report (``.rpt``). Each endpoint gets its start point, both clocks, the check, the slack, its class and the breakdown of its data arrival: launch clock latency, clock-to-output or input delay, logic with its number of stages, delay cells with their number, pads and wires. The required time is given with the capture latency and the check margin, or with the bound of a ``set_max_delay``. The report then shows each path in full with both clock networks. An entry of ``func.setup.rpt``::

     1  u_core.u_regs.window_cycles[2]$_DFFE_PN0P_/D  slack 0.166  hold chain
        from u_core.u_regs.access_address[2]$_DFFE_PP_/Q (register, clk) to clk, setup
        arrival 12.673 = launch latency 3.630 + clock to output 0.338 + logic 1.552 (8 stages) + delay chain 7.135 (10 cells) + pads 0.000 + wires 0.018
        required 12.839 with capture latency 3.330 and check margin 0.330

Classes
-------

Each endpoint takes the first class whose rule its worst path meets.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - SRAM read
     - the path starts at an SRAM output, so the macro's clock-to-output leads
   * - crossing
     - the launch and capture clocks differ, and neither is a generated clock (``out_clk`` counts as ``clk``)
   * - port budget
     - the path starts or ends at a chip port, against its input or output delay or the 10 ns bound of ``rst_n``, ``win_sync`` and ``irq``
   * - hold chain
     - the path passes hold buffers of the repair (``holdN``) or delay cells (``sg13g2_dlygate*``), and for setup these take more delay than its logic
   * - logic depth
     - every other path

Worst endpoints
---------------

``func``
~~~~~~~~

In normal operation the two worst setup endpoints are registers of ``efc_regs`` behind a chain of hold buffers, and the next eight are bits of the output bus. The worst hold endpoints are short paths inside the Huffman table and scan connections of the line buffer and the pooling stage.

.. list-table:: Setup at the slow corner, ``func``, r7
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``u_core.u_regs.window_cycles[2]$_DFFE_PN0P_/D``
     - ``u_core.u_regs.access_address[2]$_DFFE_PP_/Q``
     - 0.166
     - hold chain
   * - ``u_core.u_regs.window_cycles[0]$_DFFE_PN0P_/D``
     - ``u_core.u_regs.access_address[2]$_DFFE_PP_/Q``
     - 0.205
     - hold chain
   * - ``out_data[15]``
     - ``u_core.u_output_port.out_data[15]$_DFF_PN0_/Q``
     - 0.257
     - port budget
   * - ``out_data[8]``
     - ``u_core.u_output_port.out_data[8]$_DFF_PN0_/Q``
     - 0.282
     - port budget
   * - ``out_data[11]``
     - ``u_core.u_output_port.out_data[11]$_DFF_PN0_/Q``
     - 0.290
     - port budget
   * - ``out_data[12]``
     - ``u_core.u_output_port.out_data[12]$_DFF_PN0_/Q``
     - 0.290
     - port budget
   * - ``out_data[9]``
     - ``u_core.u_output_port.out_data[9]$_DFF_PN0_/Q``
     - 0.293
     - port budget
   * - ``out_data[7]``
     - ``u_core.u_output_port.out_data[7]$_DFF_PN0_/Q``
     - 0.299
     - port budget
   * - ``out_data[13]``
     - ``u_core.u_output_port.out_data[13]$_DFF_PN0_/Q``
     - 0.316
     - port budget
   * - ``out_data[10]``
     - ``u_core.u_output_port.out_data[10]$_DFF_PN0_/Q``
     - 0.330
     - port budget

.. list-table:: Hold at the fast corner, ``func``, r7
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``u_core.u_huffman_table.rank_first[7]$_SDFF_PN0_/D``
     - ``u_core.u_huffman_table.g_length[10].active_first[7]$_DFF_PN0_/Q``
     - 0.060
     - logic depth
   * - ``u_core.u_huffman_table.rank_first[10]$_SDFF_PN0_/D``
     - ``u_core.u_huffman_table.g_length[13].active_first[10]$_DFF_PN0_/Q``
     - 0.075
     - logic depth
   * - ``u_core.u_line_buffer.newest[26]$_DFF_P_/SCD``
     - ``u_core.u_filter.surv_pixels[10]$_DFF_P_/Q``
     - 0.085
     - logic depth
   * - ``u_core.u_line_buffer.newest[88]$_DFF_P_/SCD``
     - ``u_core.u_filter.surv_pixels[40]$_DFF_P_/Q``
     - 0.089
     - logic depth
   * - ``u_core.u_max_pool.entry_symbols[73]$_DFFE_PP_/SCD``
     - ``u_core.u_max_pool.pair_ring[155]$_DFF_P_/Q``
     - 0.090
     - logic depth
   * - ``u_core.u_line_buffer.history[163]$_DFF_P_/SCD``
     - ``u_core.u_cell_counter.ring[18]$_DFF_P_/Q``
     - 0.090
     - logic depth
   * - ``u_core.u_line_buffer.history[511]$_DFF_P_/SCD``
     - ``u_core.u_cell_counter.cell_counts[18]$_DFF_P_/Q``
     - 0.092
     - logic depth
   * - ``u_core.u_huffman_table.rank_groups[19]$_DFF_P_/D``
     - ``u_core.u_huffman_table.active_length[104]$_DFF_PN0_/Q``
     - 0.094
     - logic depth
   * - ``u_core.u_huffman_table.rank_first[11]$_SDFF_PN0_/D``
     - ``u_core.u_huffman_table.g_length[12].active_first[11]$_DFF_PN0_/Q``
     - 0.094
     - logic depth
   * - ``u_core.u_max_pool.entry_symbols[360]$_DFFE_PP_/SCD``
     - ``u_core.u_max_pool.pair_ring[107]$_DFF_P_/Q``
     - 0.095
     - logic depth

``scan_shift``
~~~~~~~~~~~~~~

Shifting runs ``clk`` at 40 ns, so setup is set by the 10 ns bounds of the asynchronous pins (``irq``, ``win_sync`` and ``rst_n``), which do not change with the period. Hold is as in ``func``, joined by the first synchronizer stages of the sensor's drop count, which in the test modes run on ``clk`` at both ends.

.. list-table:: Setup at the slow corner, ``scan_shift``, r7
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``irq``
     - ``u_core.u_regs.irq$_DFF_PN0_/Q``
     - 5.374
     - port budget
   * - ``u_core.u_sync_win.u_stage1/D``
     - ``win_sync``
     - 6.589
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_sen.u_stage1/RESET_B``
     - ``rst_n``
     - 7.412
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_sen.u_stage2/RESET_B``
     - ``rst_n``
     - 7.412
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_dp.u_stage1/RESET_B``
     - ``rst_n``
     - 7.468
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_dp.u_stage2/RESET_B``
     - ``rst_n``
     - 7.468
     - port budget
   * - ``_26294_/B``
     - ``rst_n``
     - 7.930
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_sen_por.u_stage1/RESET_B``
     - ``rst_n``
     - 7.983
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_sen_por.u_stage2/RESET_B``
     - ``rst_n``
     - 7.984
     - port budget
   * - ``u_core.u_reset_ctrl.u_sync_sys.u_stage1/RESET_B``
     - ``rst_n``
     - 7.987
     - port budget

.. list-table:: Hold at the fast corner, ``scan_shift``, r7
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``u_core.u_huffman_table.rank_first[7]$_SDFF_PN0_/D``
     - ``u_core.u_huffman_table.g_length[10].active_first[7]$_DFF_PN0_/Q``
     - 0.060
     - logic depth
   * - ``u_core.u_huffman_table.rank_first[10]$_SDFF_PN0_/D``
     - ``u_core.u_huffman_table.g_length[13].active_first[10]$_DFF_PN0_/Q``
     - 0.075
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[2].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[2]$_DFF_PN0_/Q``
     - 0.085
     - logic depth
   * - ``u_core.u_line_buffer.newest[26]$_DFF_P_/SCD``
     - ``u_core.u_filter.surv_pixels[10]$_DFF_P_/Q``
     - 0.085
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[4].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[4]$_DFF_PN0_/Q``
     - 0.086
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[5].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[5]$_DFF_PN0_/Q``
     - 0.086
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[3].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[3]$_DFF_PN0_/Q``
     - 0.087
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[6].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[6]$_DFF_PN0_/Q``
     - 0.088
     - logic depth
   * - ``u_core.u_line_buffer.newest[88]$_DFF_P_/SCD``
     - ``u_core.u_filter.surv_pixels[40]$_DFF_P_/Q``
     - 0.089
     - logic depth
   * - ``u_core.u_max_pool.entry_symbols[73]$_DFFE_PP_/SCD``
     - ``u_core.u_max_pool.pair_ring[155]$_DFF_P_/Q``
     - 0.090
     - logic depth

``mbist``
~~~~~~~~~

Setup in the memory test is the same as in ``func``, endpoint for endpoint. Hold is the same as in ``scan_shift`` to within a picosecond, because both test modes put the sensor and SPI logic on ``clk``.

.. list-table:: Setup at the slow corner, ``mbist``, r7
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``u_core.u_regs.window_cycles[2]$_DFFE_PN0P_/D``
     - ``u_core.u_regs.access_address[2]$_DFFE_PP_/Q``
     - 0.166
     - hold chain
   * - ``u_core.u_regs.window_cycles[0]$_DFFE_PN0P_/D``
     - ``u_core.u_regs.access_address[2]$_DFFE_PP_/Q``
     - 0.205
     - hold chain
   * - ``out_data[15]``
     - ``u_core.u_output_port.out_data[15]$_DFF_PN0_/Q``
     - 0.257
     - port budget
   * - ``out_data[8]``
     - ``u_core.u_output_port.out_data[8]$_DFF_PN0_/Q``
     - 0.282
     - port budget
   * - ``out_data[11]``
     - ``u_core.u_output_port.out_data[11]$_DFF_PN0_/Q``
     - 0.290
     - port budget
   * - ``out_data[12]``
     - ``u_core.u_output_port.out_data[12]$_DFF_PN0_/Q``
     - 0.290
     - port budget
   * - ``out_data[9]``
     - ``u_core.u_output_port.out_data[9]$_DFF_PN0_/Q``
     - 0.293
     - port budget
   * - ``out_data[7]``
     - ``u_core.u_output_port.out_data[7]$_DFF_PN0_/Q``
     - 0.299
     - port budget
   * - ``out_data[13]``
     - ``u_core.u_output_port.out_data[13]$_DFF_PN0_/Q``
     - 0.316
     - port budget
   * - ``out_data[10]``
     - ``u_core.u_output_port.out_data[10]$_DFF_PN0_/Q``
     - 0.330
     - port budget

.. list-table:: Hold at the fast corner, ``mbist``, r7
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
     - Limited by
   * - ``u_core.u_huffman_table.rank_first[7]$_SDFF_PN0_/D``
     - ``u_core.u_huffman_table.g_length[10].active_first[7]$_DFF_PN0_/Q``
     - 0.060
     - logic depth
   * - ``u_core.u_huffman_table.rank_first[10]$_SDFF_PN0_/D``
     - ``u_core.u_huffman_table.g_length[13].active_first[10]$_DFF_PN0_/Q``
     - 0.075
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[2].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[2]$_DFF_PN0_/Q``
     - 0.085
     - logic depth
   * - ``u_core.u_line_buffer.newest[26]$_DFF_P_/SCD``
     - ``u_core.u_filter.surv_pixels[10]$_DFF_P_/Q``
     - 0.085
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[4].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[4]$_DFF_PN0_/Q``
     - 0.086
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[5].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[5]$_DFF_PN0_/Q``
     - 0.086
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[3].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[3]$_DFF_PN0_/Q``
     - 0.087
     - logic depth
   * - ``u_core.u_regs.g_sync_dropped[6].u_sync.u_stage1/D``
     - ``u_core.u_sensor_if.dropped_gray[6]$_DFF_PN0_/Q``
     - 0.088
     - logic depth
   * - ``u_core.u_line_buffer.newest[88]$_DFF_P_/SCD``
     - ``u_core.u_filter.surv_pixels[40]$_DFF_P_/Q``
     - 0.089
     - logic depth
   * - ``u_core.u_max_pool.entry_symbols[73]$_DFFE_PP_/SCD``
     - ``u_core.u_max_pool.pair_ring[155]$_DFF_P_/Q``
     - 0.090
     - logic depth

What would buy margin
---------------------

Hold chain
~~~~~~~~~~

``window_cycles[2]`` and ``window_cycles[0]`` are written from ``access_address[2]`` through eight logic stages and ten ``sg13g2_dlygate4sd3_1`` hold buffers, which take 7.135 ns of the 12.673 ns arrival at the slow corner (0.63 ns to 0.81 ns each). No sign-off mode needs them on r7's layout. ``report_checks -path_delay min -through`` each of the ten, run by hand on r7's database and parasitics at the fast corner in all three modes and with the flow's ``kolyma_efc.sdc``, finds at least 0.54 ns of hold slack (0.541 ns, through ``hold14748``), against about 0.25 ns for one such cell (Output bus hold, table of the delay cells). Where they came from was not traced. An ECO step that takes out, or replaces with ``sg13g2_dlygate4sd1_1``, every hold buffer whose paths keep more hold slack at the fast corner than the cell's own delay and the 0.05 ns hold margin would give back a large part of the 7.1 ns, with each cell taken off this path returning 0.63 ns to 0.81 ns of setup.

Port budget
~~~~~~~~~~~

The output bus holds the other eight setup endpoints of ``func`` and ``mbist``. The data are launched on ``clk`` and the host captures them with ``out_clk`` at 4.0 ns of setup and 1.0 ns of hold. The hold side is bought with four to six delay cells a bit, sized by the ECO so that the two slacks come out near equal::

     3  out_data[15]  slack 0.257  port budget
        arrival 11.096 = launch latency 3.410 + clock to output 0.794 + logic 0.000 (0 stages) + delay chain 3.156 (5 cells) + pads 3.723 + wires 0.014
        required 11.354 with capture latency 5.515 and output delay 4.000

A bit's real margin is therefore the sum of its setup slack at the slow corner and its hold slack at the fast one. For ``out_data[15]`` this is 0.257 + 0.246 = 0.503 ns, and the worst hold on the bus is 0.189 ns (``out_data[6]``, sign-off's r7 tables). The sum is what is left of the 5 ns that the host leaves, less the uncertainties and the spread of the path between the corners, and the delay cells are about 2.4 times slower at the slow corner than at the fast one. Two changes would add to it:

- A different budget split. Every nanosecond that the interface moves from hold to setup lets each chain lose about 1 ns at the fast corner, which is 2.4 ns at the slow one, so the sum grows by about 1.4 ns. A split of 4.5 ns setup and 0.5 ns hold would add about 0.7 ns. The budget is the specification's (Kolyma-EFC interface, Pin timing), so this is a change of the interface.
- Moving the port registers onto the branch of the ``out_clk`` pad. The registers hang on the register tree (launch latency 3.25 ns to 3.77 ns at the slow corner for the bits in the tables) and the ``out_clk`` pad on the ``core_clk`` tree. The two share only the clock pad and the first two buffers (up to ``wire13687``), for a reconvergence credit of 0.138 ns. Clock path that the data and ``out_clk`` do not share is derated apart and scales apart between the corners.

In ``scan_shift`` the port budget class covers every setup endpoint. The least slack is 5.374 ns at ``irq`` against its 10 ns bound, and the output pad takes 3.624 ns of that path. No work is needed there.

Logic depth
~~~~~~~~~~~

Every hold endpoint in the tables is a short path with no delay cell: zero to four stages, where the capture clock comes 0.14 ns to 0.34 ns after the launch clock (``rank_first[7]`` launches at 1.209 ns and captures at 1.553 ns). Their slack of 0.060 ns to 0.095 ns sits just above the 0.05 ns hold margin of the ECO's ``repair_timing -hold``, so the repair had no reason to touch them. In sign-off's r7 tables 15 hold endpoints of ``func`` and 28 of ``mbist`` are under 0.1 ns, and none of them has less than 2.415 ns of setup at the slow corner (2.413 ns on r5). A hold margin of 0.1 ns in the ECO, the value that the flow's own repair uses, would therefore raise the worst hold to about 0.1 ns with no risk to setup, since one ``sg13g2_dlygate4sd3_1`` costs about 0.6 ns at the slow corner. For the scan connections (``SCD``) the skew itself could go instead, by stitching the chain between flops on the same clock leaf.

SRAM read and crossing
~~~~~~~~~~~~~~~~~~~~~~

Neither class reaches the tables in any mode. Every SRAM read already ends in a register beside its macro (``read_word``), so a further register after the read would buy nothing. The worst of these paths in ``func`` ends at ``u_core.u_bank0.g_macro[2].read_word[13]`` with 2.257 ns of slack (2.258 ns on r5). The macro's clock-to-output takes 7.858 ns of the arrival, and the macro is clocked 0.6 ns ahead of the register. The output FIFO's read register keeps 3.118 ns (3.119 ns on r5). The worst crossing, from an event FIFO word (``sen_clk``) to ``u_core.u_writer.dec_addr[9]`` (``clk``), keeps 7.888 ns within its 10 ns bound. These figures come from a session run by hand on r7 in ``func`` at the slow corner. It reads the same views, database, SDC and parasitics as ``endpoints.tcl`` and searches only the paths from the macros or from ``sen_clk`` to ``clk``. The same session on r5 gives r5's figures.

Changes from r5
---------------

r7 was built with the ECO changes that followed r5 (Closure: the clean-checkout run, Load limit). Every table holds the same endpoints as on r5, and no worst slack moved by more than 0.5 ps. The bits of the output bus moved the most, by up to 17 ps, and changed order. Which sized driver or rerouted net moved them was not traced.

.. list-table:: Slack that changed, r5 and r7 (ns)
   :header-rows: 1

   * - Endpoint
     - Mode and check
     - r5
     - r7
   * - ``out_data[11]``
     - ``func`` and ``mbist``, setup
     - 0.273
     - 0.290
   * - ``out_data[12]``
     - ``func`` and ``mbist``, setup
     - 0.292
     - 0.290
   * - ``out_data[7]``
     - ``func`` and ``mbist``, setup
     - 0.310
     - 0.299
   * - ``out_data[13]``
     - ``func`` and ``mbist``, setup
     - 0.320
     - 0.316
   * - ``out_data[10]``
     - ``func`` and ``mbist``, setup
     - 0.329
     - 0.330
   * - ``u_core.u_huffman_table.rank_first[11]$_SDFF_PN0_/D``
     - ``func``, hold
     - 0.095
     - 0.094
   * - ``u_core.u_reset_ctrl.u_sync_sen_por.u_stage1/RESET_B``
     - ``scan_shift``, setup
     - 7.984
     - 7.983
   * - ``u_core.u_reset_ctrl.u_sync_sys.u_stage1/RESET_B``
     - ``scan_shift``, setup
     - 7.988
     - 7.987

Not covered
-----------

The tables hold setup at the slow corner and hold at the fast corner only. Hold at the slow and typical corners and setup at the typical and fast corners, which sign-off also judges, are not listed. The class of each endpoint comes from its worst path alone. The hold slacks through the hold buffers, the SRAM and crossing figures and the output bus sums come from runs by hand or from sign-off's own reports and are not produced by ``make endpoints``. The script reads the layout from the run's database, so it runs in ``openroad`` and not in ``sta``.
