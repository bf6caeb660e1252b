Power activity
==============

The workload power of Kolyma-EFC follows how often each register is clocked and loads, and how often each SRAM port is enabled. This record gives both for the locked testbench's workload run (``+test=workload +period_ns=10``), counted over the clk cycles in which ``rst_n`` is high.

Method
------

``python3 sim/enable_duty.py --out build/activity/NAME`` reads the RTL named in ``design.json`` into Yosys with ``read_slang`` and flattens it (``proc``, ``flatten``, ``memory_map``, ``opt -nosdff``, ``opt_dff -nosdff``). Every flop then carries the enable that synthesis will see, and identical flops are merged as synthesis merges them, so the pipeline registers of ``u_bank0`` that copy the decoder outputs appear under ``u_bank1`` alone. The script adds a counter on the load condition of each flop and on the pins of each macro, builds the locked testbench on that netlist in Verilator with the cell models of ``make bus-bench``, and runs the workload. It stops with an error on a missing file, a netlist line that it cannot parse, a counter that printed nothing, or a workload that does not end in ``BENCH PASS``.

A flop loads in a cycle when its clock has an edge while its asynchronous reset is released and its enable is high, so a flop behind a clock gate loads only when the gate is open and its own enable is high. A register without an enable loads in every cycle (100%). Duty is the share of the group's own clock cycles with a load, weighted by bits, and the ``sen_clk`` and ``spi_sck`` groups are counted against their own clocks. Copies made by a generate loop are listed once with ``[*]``, and the two-flop synchronizers are listed by their parent instance. Names are given below ``u_core``. The register table holds every group of 8 bits or more, while the totals count every flop. "Idle ungated flops" is the number of flops, averaged over the run, that are clocked without loading, and "Clocked flops" the number that take a clock edge, where a flop behind a gate counts at its gate's open share.

A port A read is a cycle with ``A_MEN`` and ``A_REN`` high, a port B write one with ``B_MEN`` and ``B_WEN`` high. In the bitmap macros the writes of zero are the clear writes of the scanner and of the clear pass, because a merge write always sets a bit. A zero written over a word that is known to hold zero, having been written earlier in the same run, is counted as zero over zero. The clear pass after ``rst_n`` finds every word unknown, so its 720 writes a macro never count there. In the output FIFO a write of zero is a payload or header word that happens to be zero.

Release 1.2.1
-------------

Run pa121 was ``python3 sim/enable_duty.py --out build/activity/pa121`` on the RTL of commit ``9c0a2ae``. The workload passed on the flattened netlist with 6944 events sent and 8 packets checked, over 9962 ``clk``, 9912 ``sen_clk`` and 408 ``spi_sck`` cycles with ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - clk cycles
     - Flops
     - Behind a gate
     - Free-running
     - Enabled, ungated
     - Idle ungated flops
     - Clocked flops
   * - 9962
     - 4925
     - 2641
     - 1036
     - 1248
     - 1111
     - 3477

.. list-table::
   :header-rows: 1

   * - Register group
     - Bits
     - Clock
     - Duty (%)
     - Gated
     - Async reset
   * - ``u_bank0.g_macro[*].read_word``
     - 128
     - clk
     - 99.98
     - no
     - yes
   * - ``u_bank0.store_data``
     - 96
     - clk
     - 100.00
     - no
     - no
   * - ``u_bank1.g_macro[*].read_word``
     - 128
     - clk
     - 99.98
     - no
     - yes
   * - ``u_bank1.merge_addr``
     - 10
     - clk
     - 100.00
     - no
     - no
   * - ``u_bank1.read_addr``
     - 10
     - clk
     - 100.00
     - no
     - no
   * - ``u_bank1.store_addr``
     - 30
     - clk
     - 100.00
     - no
     - no
   * - ``u_bank1.store_data``
     - 96
     - clk
     - 100.00
     - no
     - no
   * - ``u_bist.address``
     - 10
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_bist.bist_write_addr``
     - 10
     - clk
     - 0.03
     - yes
     - no
   * - ``u_bist.bist_write_data``
     - 32
     - clk
     - 0.03
     - yes
     - no
   * - ``u_bist.fail``
     - 9
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_bist.mismatch``
     - 9
     - clk
     - 0.01
     - yes
     - yes
   * - ``u_bist.write_pending_addr``
     - 10
     - clk
     - 0.03
     - yes
     - no
   * - ``u_cell_counter.cell_window``
     - 12
     - clk
     - 60.06
     - yes
     - no
   * - ``u_cell_counter.ring``
     - 384
     - clk
     - 60.06
     - yes
     - no
   * - ``u_clear_ctrl.cl_addr``
     - 10
     - clk
     - 7.23
     - no
     - yes
   * - ``u_coder.held``
     - 32
     - clk
     - 57.19
     - no
     - yes
   * - ``u_coder.packet_window``
     - 12
     - clk
     - 0.09
     - no
     - no
   * - ``u_coder.word``
     - 32
     - clk
     - 10.77
     - no
     - no
   * - ``u_event_fifo.g_sync_read_gray[*].u_sync.cell``
     - 10
     - sen_clk
     - 100.00
     - no
     - yes
   * - ``u_event_fifo.g_sync_write_gray[*].u_sync.cell``
     - 10
     - clk
     - 100.00
     - no
     - yes
   * - ``u_event_fifo.storage``
     - 272
     - sen_clk
     - 4.38
     - no
     - no
   * - ``u_filter.surv_pixels``
     - 128
     - clk
     - 60.07
     - yes
     - no
   * - ``u_filter.surv_window``
     - 12
     - clk
     - 60.07
     - yes
     - no
   * - ``u_filter.surv_y``
     - 8
     - clk
     - 60.07
     - yes
     - no
   * - ``u_huffman_table.active_length``
     - 132
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_huffman_table.align_code``
     - 15
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.code``
     - 15
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.end_code``
     - 16
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.end_limit``
     - 16
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.first_code``
     - 16
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.g_length[*].active_first``
     - 120
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_huffman_table.g_length[*].pending_first``
     - 120
     - clk
     - 0.00
     - no
     - no
   * - ``u_huffman_table.group_count``
     - 12
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.rank_first``
     - 15
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.rank_groups``
     - 24
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.sum_first``
     - 15
     - clk
     - 100.00
     - no
     - no
   * - ``u_line_buffer.history``
     - 1152
     - clk
     - 60.53
     - yes
     - no
   * - ``u_line_buffer.newest``
     - 128
     - clk
     - 60.53
     - yes
     - no
   * - ``u_line_buffer.tag_segment``
     - 12
     - clk
     - 60.53
     - yes
     - no
   * - ``u_line_buffer.tag_y``
     - 48
     - clk
     - 60.53
     - yes
     - no
   * - ``u_line_buffer.win_window``
     - 12
     - clk
     - 0.09
     - yes
     - no
   * - ``u_line_buffer.window_next``
     - 12
     - clk
     - 0.09
     - yes
     - no
   * - ``u_max_pool.entry_first``
     - 8
     - clk
     - 7.65
     - no
     - no
   * - ``u_max_pool.entry_last``
     - 8
     - clk
     - 7.65
     - no
     - no
   * - ``u_max_pool.entry_short``
     - 8
     - clk
     - 7.65
     - no
     - no
   * - ``u_max_pool.entry_symbols``
     - 384
     - clk
     - 7.65
     - no
     - no
   * - ``u_max_pool.entry_window``
     - 12
     - clk
     - 0.09
     - no
     - no
   * - ``u_max_pool.pair_ring``
     - 192
     - clk
     - 15.00
     - yes
     - no
   * - ``u_max_pool.sym_window``
     - 12
     - clk
     - 0.09
     - no
     - no
   * - ``u_out_fifo.commit_pointer``
     - 10
     - clk
     - 0.08
     - no
     - yes
   * - ``u_out_fifo.header_pointer``
     - 10
     - clk
     - 0.09
     - no
     - yes
   * - ``u_out_fifo.read_pointer``
     - 10
     - clk
     - 10.52
     - no
     - yes
   * - ``u_out_fifo.read_word``
     - 32
     - clk
     - 100.00
     - no
     - no
   * - ``u_out_fifo.write_pointer``
     - 10
     - clk
     - 10.86
     - no
     - yes
   * - ``u_output_port.out_data``
     - 16
     - clk
     - 92.71
     - no
     - yes
   * - ``u_output_port.remaining``
     - 9
     - clk
     - 10.44
     - no
     - yes
   * - ``u_packetizer.length``
     - 9
     - clk
     - 10.86
     - no
     - yes
   * - ``u_regs.access_data``
     - 16
     - clk
     - 0.13
     - no
     - no
   * - ``u_regs.deferred_closes``
     - 16
     - clk
     - 0.00
     - no
     - yes
   * - ``u_regs.dropped_events``
     - 16
     - clk
     - 99.98
     - no
     - yes
   * - ``u_regs.dropped_packets``
     - 16
     - clk
     - 0.00
     - no
     - yes
   * - ``u_regs.g_sync_dropped[*].u_sync.cell``
     - 32
     - clk
     - 100.00
     - no
     - yes
   * - ``u_regs.irq_enable``
     - 8
     - clk
     - 0.01
     - yes
     - yes
   * - ``u_regs.irq_status``
     - 8
     - clk
     - 99.98
     - no
     - yes
   * - ``u_regs.lengths``
     - 132
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_regs.read_data``
     - 16
     - clk
     - 0.12
     - no
     - no
   * - ``u_regs.window_cycles``
     - 16
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_scanner.read_index``
     - 10
     - clk
     - 60.15
     - no
     - yes
   * - ``u_scanner.scan_cycles``
     - 10
     - clk
     - 60.76
     - no
     - yes
   * - ``u_scanner.scan_cycles_max``
     - 10
     - clk
     - 0.01
     - no
     - yes
   * - ``u_scanner.st_window``
     - 12
     - clk
     - 0.09
     - no
     - yes
   * - ``u_scanner.stage1_index``
     - 10
     - clk
     - 100.00
     - no
     - no
   * - ``u_scanner.stage2_index``
     - 10
     - clk
     - 100.00
     - no
     - no
   * - ``u_scanner.window_number``
     - 12
     - clk
     - 0.09
     - no
     - yes
   * - ``u_sensor_if.dropped_count``
     - 16
     - sen_clk
     - 0.00
     - no
     - yes
   * - ``u_sensor_if.dropped_gray``
     - 16
     - sen_clk
     - 99.98
     - no
     - yes
   * - ``u_sensor_if.fifo_data``
     - 17
     - sen_clk
     - 100.00
     - no
     - no
   * - ``u_sensor_if.input_x``
     - 8
     - sen_clk
     - 100.00
     - no
     - no
   * - ``u_sensor_if.input_y``
     - 8
     - sen_clk
     - 100.00
     - no
     - no
   * - ``u_spi_slave.request_data``
     - 16
     - spi_sck
     - 0.25
     - no
     - yes
   * - ``u_spi_slave.shift_in``
     - 15
     - spi_sck
     - 100.00
     - no
     - no
   * - ``u_spi_slave.shift_out``
     - 16
     - spi_sck
     - 100.00
     - no
     - yes
   * - ``u_window_timer.age``
     - 16
     - clk
     - 92.62
     - no
     - yes
   * - ``u_writer.dec_addr``
     - 10
     - clk
     - 69.66
     - no
     - no

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Open (%)
   * - ``u_bist.u_gate.u_cell``
     - 0.03
   * - ``u_cell_counter.u_count_gate.u_cell``
     - 60.06
   * - ``u_filter.u_load_gate.u_cell``
     - 60.07
   * - ``u_huffman_table.u_active_gate.u_cell``
     - 0.02
   * - ``u_line_buffer.u_shift_gate.u_cell``
     - 60.53
   * - ``u_max_pool.u_pair_gate.u_cell``
     - 15.00
   * - ``u_regs.u_gate_config.u_cell``
     - 0.04

.. list-table::
   :header-rows: 1

   * - Macro
     - Port A reads
     - Port B writes
     - Writes of zero
     - Zero over zero
   * - ``u_bank0.g_macro[0].u_ram``
     - 4704
     - 5422
     - 3830
     - 2699
   * - ``u_bank0.g_macro[1].u_ram``
     - 4027
     - 4745
     - 3830
     - 2805
   * - ``u_bank0.g_macro[2].u_ram``
     - 3720
     - 4438
     - 3830
     - 2820
   * - ``u_bank0.g_macro[3].u_ram``
     - 3951
     - 4669
     - 3830
     - 2842
   * - ``u_bank1.g_macro[0].u_ram``
     - 4068
     - 4788
     - 3600
     - 2536
   * - ``u_bank1.g_macro[1].u_ram``
     - 3582
     - 4302
     - 3600
     - 2631
   * - ``u_bank1.g_macro[2].u_ram``
     - 3468
     - 4188
     - 3600
     - 2685
   * - ``u_bank1.g_macro[3].u_ram``
     - 3388
     - 4108
     - 3600
     - 2700
   * - ``u_out_fifo.u_ram``
     - 1048
     - 1081
     - 925
     - 417

Of the 1,248 flops that have an enable but no clock gate, 1,111 are on average clocked without loading. The largest of them are the max pool's burst buffer (``entry_symbols`` and its flags, 408 bits at 7.65%), the event FIFO's storage (272 bits at 4.38% on ``sen_clk``), the Huffman checker's ``pending_first`` (120 bits, unused in the workload) and the coder's ``word`` (32 bits at 10.77%). The read-data registers of the banks (256 bits) and of the output FIFO (32 bits) have no enable, although their macros are read in 34% to 47% and 10.5% of the cycles.

In each bitmap macro 87% to 94% of the scanner's clear writes write zero over a word that already holds zero. The 3,110 scanner clears of each set 0 macro are four scans of 720 words and 230 words of a fifth scan that was under way when the run ended, and set 1 was scanned four times.

The power check's figures for the eight bitmap macros of release 1.2.1 (run record Grid, section Power by class) are matched within 3% by 46 pJ times the square of the write share plus 36 pJ times the square of the read share, at 100 MHz. The check takes ``B_MEN`` and ``B_WEN`` as independent, although one net drives both, so a write costs it in proportion to the write share. For ``u_bank0.g_macro[0]`` this gives 2.17 mW against the 2.21 mW reported.

Release 1.3
-----------

Run pa13 was ``python3 sim/enable_duty.py --out build/activity/pa13`` on the RTL of release 1.3 (run record RTL freeze, section Release 1.3). The workload passed on the flattened netlist with the same 6944 events and 8 packets over the same cycle counts as pa121.

.. list-table::
   :header-rows: 1

   * - clk cycles
     - Flops
     - Behind a gate
     - Free-running
     - Enabled, ungated
     - Idle ungated flops
     - Clocked flops
   * - 9962
     - 4935
     - 4284
     - 447
     - 204
     - 117
     - 2050

.. list-table::
   :header-rows: 1

   * - Register group
     - Bits
     - Clock
     - Duty (%)
     - Gated
     - Async reset
   * - ``u_bank0.g_macro[*].read_word``
     - 128
     - clk
     - 41.15
     - yes
     - yes
   * - ``u_bank0.store_data``
     - 96
     - clk
     - 39.97
     - yes
     - no
   * - ``u_bank1.g_macro[*].read_word``
     - 128
     - clk
     - 36.40
     - yes
     - yes
   * - ``u_bank1.merge_addr``
     - 10
     - clk
     - 100.00
     - no
     - no
   * - ``u_bank1.read_addr``
     - 10
     - clk
     - 100.00
     - no
     - no
   * - ``u_bank1.store_addr``
     - 30
     - clk
     - 100.00
     - no
     - no
   * - ``u_bank1.store_data``
     - 96
     - clk
     - 30.20
     - yes
     - no
   * - ``u_bist.address``
     - 10
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_bist.bist_write_addr``
     - 10
     - clk
     - 0.03
     - yes
     - no
   * - ``u_bist.bist_write_data``
     - 32
     - clk
     - 0.03
     - yes
     - no
   * - ``u_bist.fail``
     - 9
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_bist.mismatch``
     - 9
     - clk
     - 0.01
     - yes
     - yes
   * - ``u_bist.write_pending_addr``
     - 10
     - clk
     - 0.03
     - yes
     - no
   * - ``u_cell_counter.cell_window``
     - 12
     - clk
     - 60.06
     - yes
     - no
   * - ``u_cell_counter.ring``
     - 384
     - clk
     - 60.06
     - yes
     - no
   * - ``u_clear_ctrl.cl_addr``
     - 10
     - clk
     - 7.23
     - yes
     - yes
   * - ``u_coder.held``
     - 32
     - clk
     - 57.19
     - no
     - yes
   * - ``u_coder.packet_window``
     - 12
     - clk
     - 0.09
     - yes
     - no
   * - ``u_coder.word``
     - 32
     - clk
     - 10.77
     - yes
     - no
   * - ``u_event_fifo.g_sync_read_gray[*].u_sync.cell``
     - 10
     - sen_clk
     - 100.00
     - no
     - yes
   * - ``u_event_fifo.g_sync_write_gray[*].u_sync.cell``
     - 10
     - clk
     - 100.00
     - no
     - yes
   * - ``u_event_fifo.storage``
     - 272
     - sen_clk
     - 4.38
     - yes
     - no
   * - ``u_filter.surv_pixels``
     - 128
     - clk
     - 60.07
     - yes
     - no
   * - ``u_filter.surv_window``
     - 12
     - clk
     - 60.07
     - yes
     - no
   * - ``u_filter.surv_y``
     - 8
     - clk
     - 60.07
     - yes
     - no
   * - ``u_huffman_table.active_length``
     - 132
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_huffman_table.align_code``
     - 15
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.code``
     - 15
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.end_code``
     - 16
     - clk
     - 0.00
     - yes
     - no
   * - ``u_huffman_table.end_limit``
     - 16
     - clk
     - 0.00
     - yes
     - no
   * - ``u_huffman_table.first_code``
     - 16
     - clk
     - 0.00
     - yes
     - no
   * - ``u_huffman_table.g_length[*].active_first``
     - 120
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_huffman_table.g_length[*].pending_first``
     - 120
     - clk
     - 0.00
     - yes
     - no
   * - ``u_huffman_table.group_count``
     - 12
     - clk
     - 0.00
     - yes
     - no
   * - ``u_huffman_table.rank_first``
     - 15
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.rank_groups``
     - 24
     - clk
     - 100.00
     - no
     - no
   * - ``u_huffman_table.sum_first``
     - 15
     - clk
     - 100.00
     - no
     - no
   * - ``u_line_buffer.history``
     - 1152
     - clk
     - 60.53
     - yes
     - no
   * - ``u_line_buffer.newest``
     - 128
     - clk
     - 60.53
     - yes
     - no
   * - ``u_line_buffer.tag_segment``
     - 12
     - clk
     - 60.53
     - yes
     - no
   * - ``u_line_buffer.tag_y``
     - 48
     - clk
     - 60.53
     - yes
     - no
   * - ``u_line_buffer.win_window``
     - 12
     - clk
     - 0.09
     - yes
     - no
   * - ``u_line_buffer.window_next``
     - 12
     - clk
     - 0.09
     - yes
     - no
   * - ``u_max_pool.entry_first``
     - 8
     - clk
     - 0.96
     - yes
     - no
   * - ``u_max_pool.entry_last``
     - 8
     - clk
     - 0.96
     - yes
     - no
   * - ``u_max_pool.entry_short``
     - 8
     - clk
     - 0.96
     - yes
     - no
   * - ``u_max_pool.entry_symbols``
     - 384
     - clk
     - 0.96
     - yes
     - no
   * - ``u_max_pool.entry_window``
     - 12
     - clk
     - 0.09
     - yes
     - no
   * - ``u_max_pool.pair_ring``
     - 192
     - clk
     - 15.00
     - yes
     - no
   * - ``u_max_pool.sym_window``
     - 12
     - clk
     - 0.09
     - yes
     - no
   * - ``u_out_fifo.commit_pointer``
     - 10
     - clk
     - 0.08
     - yes
     - yes
   * - ``u_out_fifo.header_pointer``
     - 10
     - clk
     - 0.09
     - yes
     - yes
   * - ``u_out_fifo.read_pointer``
     - 10
     - clk
     - 10.52
     - yes
     - yes
   * - ``u_out_fifo.read_word``
     - 32
     - clk
     - 10.52
     - yes
     - no
   * - ``u_out_fifo.write_pointer``
     - 10
     - clk
     - 10.86
     - yes
     - yes
   * - ``u_output_port.out_data``
     - 16
     - clk
     - 92.71
     - no
     - yes
   * - ``u_output_port.remaining``
     - 9
     - clk
     - 10.44
     - no
     - yes
   * - ``u_packetizer.length``
     - 9
     - clk
     - 10.86
     - no
     - yes
   * - ``u_regs.access_data``
     - 16
     - clk
     - 0.13
     - yes
     - no
   * - ``u_regs.deferred_closes``
     - 16
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_regs.dropped_events``
     - 16
     - clk
     - 0.02
     - yes
     - yes
   * - ``u_regs.dropped_packets``
     - 16
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_regs.g_sync_dropped[*].u_sync.cell``
     - 32
     - clk
     - 100.00
     - no
     - yes
   * - ``u_regs.irq_enable``
     - 8
     - clk
     - 0.01
     - yes
     - yes
   * - ``u_regs.irq_status``
     - 8
     - clk
     - 0.02
     - yes
     - yes
   * - ``u_regs.lengths``
     - 132
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_regs.read_data``
     - 16
     - clk
     - 0.12
     - yes
     - no
   * - ``u_regs.window_cycles``
     - 16
     - clk
     - 0.00
     - yes
     - yes
   * - ``u_scanner.read_index``
     - 10
     - clk
     - 60.15
     - no
     - yes
   * - ``u_scanner.scan_cycles``
     - 10
     - clk
     - 60.76
     - no
     - yes
   * - ``u_scanner.scan_cycles_max``
     - 10
     - clk
     - 0.01
     - yes
     - yes
   * - ``u_scanner.st_window``
     - 12
     - clk
     - 0.09
     - yes
     - yes
   * - ``u_scanner.stage1_index``
     - 10
     - clk
     - 100.00
     - no
     - no
   * - ``u_scanner.stage2_index``
     - 10
     - clk
     - 100.00
     - no
     - no
   * - ``u_scanner.window_number``
     - 12
     - clk
     - 0.09
     - yes
     - yes
   * - ``u_sensor_if.dropped_count``
     - 16
     - sen_clk
     - 0.00
     - yes
     - yes
   * - ``u_sensor_if.dropped_gray``
     - 16
     - sen_clk
     - 0.00
     - yes
     - yes
   * - ``u_sensor_if.fifo_data``
     - 17
     - sen_clk
     - 100.00
     - no
     - no
   * - ``u_sensor_if.input_x``
     - 8
     - sen_clk
     - 100.00
     - no
     - no
   * - ``u_sensor_if.input_y``
     - 8
     - sen_clk
     - 100.00
     - no
     - no
   * - ``u_spi_slave.request_data``
     - 16
     - spi_sck
     - 0.25
     - no
     - yes
   * - ``u_spi_slave.shift_in``
     - 15
     - spi_sck
     - 100.00
     - no
     - no
   * - ``u_spi_slave.shift_out``
     - 16
     - spi_sck
     - 100.00
     - no
     - yes
   * - ``u_window_timer.age``
     - 16
     - clk
     - 92.62
     - no
     - yes
   * - ``u_writer.dec_addr``
     - 10
     - clk
     - 69.66
     - no
     - no

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Open (%)
   * - ``u_bank0.g_macro[0].u_read_gate.u_cell``
     - 47.23
   * - ``u_bank0.g_macro[1].u_read_gate.u_cell``
     - 40.43
   * - ``u_bank0.g_macro[2].u_read_gate.u_cell``
     - 37.35
   * - ``u_bank0.g_macro[3].u_read_gate.u_cell``
     - 39.67
   * - ``u_bank0.u_store_gate.u_cell``
     - 39.97
   * - ``u_bank1.g_macro[0].u_read_gate.u_cell``
     - 40.86
   * - ``u_bank1.g_macro[1].u_read_gate.u_cell``
     - 35.98
   * - ``u_bank1.g_macro[2].u_read_gate.u_cell``
     - 34.83
   * - ``u_bank1.g_macro[3].u_read_gate.u_cell``
     - 34.03
   * - ``u_bank1.u_store_gate.u_cell``
     - 30.20
   * - ``u_bist.u_gate.u_cell``
     - 0.03
   * - ``u_cell_counter.u_count_gate.u_cell``
     - 60.06
   * - ``u_clear_ctrl.u_pass_gate.u_cell``
     - 7.26
   * - ``u_coder.u_word_gate.u_cell``
     - 10.86
   * - ``u_event_fifo.g_word[0].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[10].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[11].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[12].u_word_gate.u_cell``
     - 4.37
   * - ``u_event_fifo.g_word[13].u_word_gate.u_cell``
     - 4.37
   * - ``u_event_fifo.g_word[14].u_word_gate.u_cell``
     - 4.37
   * - ``u_event_fifo.g_word[15].u_word_gate.u_cell``
     - 4.37
   * - ``u_event_fifo.g_word[1].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[2].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[3].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[4].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[5].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[6].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[7].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[8].u_word_gate.u_cell``
     - 4.38
   * - ``u_event_fifo.g_word[9].u_word_gate.u_cell``
     - 4.38
   * - ``u_filter.u_load_gate.u_cell``
     - 60.07
   * - ``u_huffman_table.u_active_gate.u_cell``
     - 0.02
   * - ``u_huffman_table.u_check_gate.u_cell``
     - 0.00
   * - ``u_line_buffer.u_shift_gate.u_cell``
     - 60.53
   * - ``u_max_pool.g_entry[0].u_entry_gate.u_cell``
     - 0.96
   * - ``u_max_pool.g_entry[1].u_entry_gate.u_cell``
     - 0.96
   * - ``u_max_pool.g_entry[2].u_entry_gate.u_cell``
     - 0.95
   * - ``u_max_pool.g_entry[3].u_entry_gate.u_cell``
     - 0.95
   * - ``u_max_pool.g_entry[4].u_entry_gate.u_cell``
     - 0.95
   * - ``u_max_pool.g_entry[5].u_entry_gate.u_cell``
     - 0.95
   * - ``u_max_pool.g_entry[6].u_entry_gate.u_cell``
     - 0.95
   * - ``u_max_pool.g_entry[7].u_entry_gate.u_cell``
     - 0.95
   * - ``u_max_pool.u_pair_gate.u_cell``
     - 15.00
   * - ``u_max_pool.u_window_gate.u_cell``
     - 0.18
   * - ``u_out_fifo.u_pointer_gate.u_cell``
     - 28.75
   * - ``u_out_fifo.u_read_gate.u_cell``
     - 10.52
   * - ``u_regs.u_gate_access.u_cell``
     - 0.26
   * - ``u_regs.u_gate_config.u_cell``
     - 0.04
   * - ``u_regs.u_gate_status.u_cell``
     - 0.04
   * - ``u_scanner.u_max_gate.u_cell``
     - 0.10
   * - ``u_scanner.u_window_gate.u_cell``
     - 7.38
   * - ``u_sensor_if.u_drop_gate.u_cell``
     - 0.02

.. list-table::
   :header-rows: 1

   * - Macro
     - Port A reads
     - Port B writes
     - Writes of zero
     - Zero over zero
   * - ``u_bank0.g_macro[0].u_ram``
     - 4704
     - 2723
     - 1131
     - 0
   * - ``u_bank0.g_macro[1].u_ram``
     - 4027
     - 1940
     - 1025
     - 0
   * - ``u_bank0.g_macro[2].u_ram``
     - 3720
     - 1618
     - 1010
     - 0
   * - ``u_bank0.g_macro[3].u_ram``
     - 3951
     - 1827
     - 988
     - 0
   * - ``u_bank1.g_macro[0].u_ram``
     - 4068
     - 2252
     - 1064
     - 0
   * - ``u_bank1.g_macro[1].u_ram``
     - 3582
     - 1671
     - 969
     - 0
   * - ``u_bank1.g_macro[2].u_ram``
     - 3468
     - 1503
     - 915
     - 0
   * - ``u_bank1.g_macro[3].u_ram``
     - 3388
     - 1408
     - 900
     - 0
   * - ``u_out_fifo.u_ram``
     - 1048
     - 1081
     - 925
     - 417

The clocked flops fall from 3,477 to 2,050. The flops with an enable but no gate fall from 1,248 to 204, and those idle on average from 1,111 to 117. The ten added flops are the read flags behind the read-data gates and the drop counter's ``drop_last``. A gate held open in reset also counts the datapath reset of the clear pass after ``rst_n``, so the scanner's window gate is open in 7.38% of the cycles and the output FIFO's pointer gate in 28.75%.

Port A reads are unchanged. The bitmap macros lose exactly the pa121 writes of zero over zero, 21,718 in all, and keep their 720 clear-pass writes each. The output FIFO is unchanged.
