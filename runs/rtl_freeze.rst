RTL freeze
==========

The RTL is frozen at commit ``a0f4b3e`` (the RTL as first integrated, unchanged since). The whole sign-off run on its layout passed design, bench, coverage, mutants, gatesim, equiv and rtl, and none of its misses calls for an RTL change: each lies in the flow (scan order, hold repair, clock tree, fill and pad joins). A later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - logic cells, ``SCAN_WORDS`` = 4
     - 20,083 (ABC buffers and ties apart)
     - flow synthesis
   * - logic cells, ``SCAN_WORDS`` = 2
     - 15,708 (Yosys mapping, outside the flow)
     - trial synthesis
   * - cell area after scan replacement
     - 441,358 um2
     - ``2_1_floorplan.log``
   * - macro area
     - 2,263,988 um2
     - ``2_1_floorplan.log``
   * - die at 52% and 1.7:1
     - 2365 x 4021 um
     - ``flow/floorplan.tcl``
   * - core
     - 1625 x 3277 um
     - ``flow/floorplan.tcl``

Four scan words came nearest the planned 31,000 cells, so ``SCAN_WORDS`` stays 4. ``FLOW_CELL_AREA_UM2`` in ``flow/config.mk`` now holds the measured area, so the outline no longer follows later synthesis.

Release 1.3
-----------

Release 1.3 reopens the RTL to bring the workload power at the slow corner from 49.46 mW to at most 42.0 mW. The clock tree (16.97 mW), the flops (12.10 mW) and the macros (12.61 mW) carry most of it. Two changes answer lines of the run record Power activity, runs pa121 (release 1.2.1) and pa13 (this release): clock gates over the register groups that idle in most of the workload's cycles, and a scanner clear write only for a word that held a set bit. The ports, the cycle timing of every output and the testbench are unchanged.

Clock gates
~~~~~~~~~~~

Each new gate is an ``efc_clock_gate`` with ``test_enable`` taken from ``test_se`` (``test_mode && scan_en``), as in the gates of release 1.2.1. A gate over flops with an asynchronous reset is also open while that reset is asserted, because a simulator applies such a reset only at a reset or clock edge, and a reset held from time zero has neither. Duty is the share of the workload's cycles in which the group loads (pa121), and the gate's open share is taken from pa13. A gate held open in reset also counts the cycles of the datapath reset during the clear pass after ``rst_n``, which is why the scanner's window gate shows 7.38%. Names are below ``u_core``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Duty before (%)
     - Open after (%)
     - Open in reset
     - Clocked flops saved
   * - ``u_bank0``, ``u_bank1``: ``g_macro[*].u_read_gate`` (8)
     - ``read_word``
     - 256
     - 100 (no enable), macro reads 34.0 to 47.2
     - 34.03 to 47.23
     - ``!sys_rst_n``
     - 156.7
   * - ``u_bank0.u_store_gate``, ``u_bank1.u_store_gate``
     - ``store_data``
     - 192
     - 100 (no enable)
     - 39.97 and 30.20
     - no async reset
     - 124.6
   * - ``u_event_fifo.g_word[*].u_word_gate`` (16, on ``sen_clk``)
     - ``storage``
     - 272
     - 4.38
     - 4.38
     - no async reset
     - 260.1
   * - ``u_max_pool.g_entry[*].u_entry_gate`` (8)
     - ``entry_symbols``, ``entry_first``, ``entry_last``, ``entry_short``
     - 408
     - 7.65
     - 0.95
     - no async reset
     - 404.1
   * - ``u_max_pool.u_window_gate``
     - ``entry_window``, ``sym_window``
     - 24
     - 0.09
     - 0.18
     - no async reset
     - 24.0
   * - ``u_huffman_table.u_check_gate``
     - ``g_length[*].pending_first`` and the check stages (``group_count`` to ``end_limit``)
     - 198
     - 0.00, the stages 100 (no enable)
     - 0.00
     - no async reset
     - 198.0
   * - ``u_coder.u_word_gate``
     - ``word``, ``packet_window``, ``packet_table_id``
     - 45
     - 10.77 and 0.09
     - 10.86
     - no async reset
     - 40.1
   * - ``u_out_fifo.u_pointer_gate``
     - the four pointers, ``overflow``
     - 41
     - 0.08 to 10.86
     - 28.75
     - ``!dp_rst_n``
     - 29.2
   * - ``u_out_fifo.u_read_gate``
     - ``read_word``
     - 32
     - 100 (no enable), macro reads 10.5
     - 10.52
     - no async reset
     - 28.6
   * - ``u_regs.u_gate_access``
     - ``access_write``, ``access_address``, ``access_data``, ``read_data``
     - 40
     - 0.13
     - 0.26
     - no async reset
     - 39.9
   * - ``u_regs.u_gate_status``
     - ``deferred_closes``, ``dropped_packets``, ``dropped_events``, ``irq_status``
     - 56
     - 0.00, the last two 99.98 (no enable)
     - 0.04
     - ``!rst_n``
     - 56.0
   * - ``u_scanner.u_window_gate``
     - ``window_number``, ``st_window``, ``active_set``
     - 25
     - 0.09
     - 7.38
     - ``!dp_rst_n``
     - 23.2
   * - ``u_scanner.u_max_gate``
     - ``scan_cycles_max``
     - 10
     - 0.01
     - 0.10
     - ``!sys_rst_n``
     - 10.0
   * - ``u_clear_ctrl.u_pass_gate``
     - ``cl_addr``, ``cl_write``, ``bitmap_ready``
     - 12
     - 7.23, the flags 99.98
     - 7.26
     - ``!sys_rst_n``
     - 11.1
   * - ``u_sensor_if.u_drop_gate`` (on ``sen_clk``)
     - ``dropped_count``, ``dropped_gray``
     - 32
     - 0.00 and 99.98 (no enable)
     - 0.02
     - ``!por_rst_n``
     - 32.0

"Clocked flops saved" is the number of flops, averaged over the run, that took the clock before and no longer do (bits times the drop in clocked share), 1,438 in all, of which the ten new flags below take back ten. The read-data registers of the macros have no enable. They are now clocked in the cycle after a read of their own macro (``read_issued``), the only cycle whose data any reader takes, and the macro holds ``A_DOUT`` between reads. The gate sits on the clock, so nothing is added between ``A_DOUT`` and these registers. The output FIFO's ``read_issued`` has no reset, because the BIST reads that macro while ``dp_rst_n`` is low. The Huffman check stages are clocked only while a check runs, and ``first_code`` is still cleared in the ``check_run`` cycles ahead of the first count. ``store_data`` is clocked while an event of its set is in a store stage, and a stage that holds none is never compared. The event FIFO words and the burst buffer entries each have a gate decoded from the write pointer, which also removes their write multiplexers. ``dropped_gray`` follows ``dropped_count`` one cycle later, so the drop gate is opened by a drop and by the cycle after it (``drop_last``).

The groups of 8 bits or more that stay ungated are listed below with the reason.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Duty (%)
     - Reason
   * - ``u_bank1``: ``read_addr``, ``merge_addr``, ``store_addr`` (shared with ``u_bank0`` after merging)
     - 50
     - 100 (no enable)
     - carry an event in 69.66% of the cycles, and a gate per set would split them again
   * - ``u_huffman_table``: ``rank_groups``, ``rank_first``, ``sum_first``, ``align_code``, ``code``
     - 84
     - 100 (no enable)
     - carry a lookup in about 57% of the cycles (``sym`` loads in 57.23%)
   * - ``u_coder.held``
     - 32
     - 57.19
     - idle in fewer than half of the cycles
   * - ``u_scanner``: ``read_index``, ``scan_cycles``, ``stage1_index``, ``stage2_index``
     - 40
     - 60.15 to 100
     - the scan reads in 60% of the cycles
   * - ``u_output_port.out_data``, ``u_window_timer.age``, ``u_writer.dec_addr``
     - 42
     - 92.71, 92.62 and 69.66
     - idle in fewer than half of the cycles
   * - ``u_output_port.remaining``, ``u_packetizer.length``
     - 18
     - 10.44 and 10.86
     - 9 bits each, about 0.02 mW each, left for a later release
   * - ``u_sensor_if``: ``input_x``, ``input_y``, ``fifo_data``
     - 33
     - 100 (no enable, ``sen_clk``)
     - sample the sensor bus, which carries an event in about 70% of the cycles
   * - synchronizers (``u_regs.g_sync_dropped[*]``, the event FIFO's gray pointers)
     - 52
     - 100
     - a synchronizer stage must sample in every cycle
   * - ``u_spi_slave``: ``request_data``, ``shift_in``, ``shift_out``
     - 47
     - 0.25 to 100 (``spi_sck``)
     - ``spi_sck`` runs only during a frame (408 edges in the workload)

Scanner clear write
~~~~~~~~~~~~~~~~~~~

The scanner's port B clear of a word is now made only when the word held a set bit (``read_word != 0`` in ``efc_bitmap_bank``). In the clear cycle ``read_word`` holds exactly that word, read two cycles before. The port collision rule is unchanged, so the clear of address a still meets the read of a + 2. The clear pass of ``efc_clear_ctrl`` after ``rst_n``, after a datapath reset and after the BIST still writes every word, because the contents are unknown then. Words of x from 240 to 255 are never set, so they read as zero, are never written by the scanner and stay zero.

.. list-table::
   :header-rows: 1

   * - Macro
     - Writes, pa121
     - Writes, pa13
     - Zero over zero, pa121
     - Zero over zero, pa13
   * - ``u_bank0.g_macro[0]`` to ``[3]``
     - 5422, 4745, 4438, 4669
     - 2723, 1940, 1618, 1827
     - 2699, 2805, 2820, 2842
     - 0, 0, 0, 0
   * - ``u_bank1.g_macro[0]`` to ``[3]``
     - 4788, 4302, 4188, 4108
     - 2252, 1671, 1503, 1408
     - 2536, 2631, 2685, 2700
     - 0, 0, 0, 0

Reads are unchanged. The output FIFO's macro is not touched.

Expected saving
~~~~~~~~~~~~~~~

The power check's figures for the eight bitmap macros of release 1.2.1 are matched within 3% by 46 pJ times the square of the write share plus 36 pJ times the square of the read share at 100 MHz, as the run record Power activity notes. With pa13's shares this model gives 5.73 mW for the eight macros against 12.22 mW with pa121's, a saving of about 6.5 mW. A charge of 46 pJ for every write would give more.

A flop that is no longer clocked saves its internal clock energy, about 0.025 pJ a cycle in the slow-corner Liberty of ``sg13g2_dfrbpq_1`` (2.5 uW at 100 MHz), and its clock pin of about 2.75 fF (0.32 uW at 1.08 V). The clocked flops fall from 3,477 in pa121 to 2,050 in pa13, and these 1,427, less the 45 new gates at about one flop each, give about 3.9 mW. The leaf buffers and wires behind the gates save more, up to about 6.7 mW if the tree's 16.97 mW scales with the clocked flops. Together the estimate is 10 to 17 mW, which would put the workload between about 32 and 39 mW. This remains an estimate until the power check runs on the new layout.

Synthesis
~~~~~~~~~

``make synth`` before and after the change (``synth_stat.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
   * - standard cells (pads and macros apart)
     - 21,664
     - 20,047
   * - flops (``sg13g2_dfrbpq_1``)
     - 4,859
     - 4,869
   * - clock gates (``sg13g2_slgcp_1``)
     - 7
     - 52
   * - standard cell area
     - 382,225 um2
     - 371,235 um2

The ten added flops are the eight ``read_issued`` flags of the banks, the output FIFO's and ``drop_last``. The cell count falls because the gated flops lose their hold multiplexers.

Checks
~~~~~~

Run rtl13 was ``signoff run signoff/kolyma_efc.toml --only lock,design,bench,gatesim,coverage,mutants -j 4 --out build/signoff/rtl`` on the netlist of ``make synth``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 140 s
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
            note: branches: 98.7% by the design's own bench alone, which is what binds at a release
    ERROR gatesim      11 of 12 items passed, 159 s
            error final/build: files.odb: there is no file build/flow/results/ihp-sg13g2/kolyma_efc/base/6_final.odb
    PASS  mutants      2 of 2 items passed, 287 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

Gatesim passed all eleven runs on the synthesized netlist from three random starts and from all ones. Its final-netlist item needs the layout of this RTL, which has not been built, so it is open. The mutants reach 27 of 30 over all modules and 19 of 20 in control logic against bars of 26 and 14 (release 1.2.1 had 26 and 19). Four survive, and none lies in changed code. They are the kinds read in the run record Function sign-off, section Surviving mutants: 5 (line buffer flush count), 17 (packetizer drop flag, that record's 16), 29 (held ``FILTER_MIN`` bit 3, that record's 28) and 99 (row-0 tag compare, that record's 100). Four mutants fell in the new logic and were caught: a word gate enable and a read gate enable stuck at 0, an entry gate decode inverted, and a bank's port B enable stuck at 1. A mutant that makes the clear write unconditional changes only macro pins and no output, so it would survive the bench; it was not drawn in this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bus-bench``
     - ``BENCH PASS``, 16105 rising out_clk edges checked
   * - ``make bus-bench-bad``
     - both benches fail on an out_clk that is not inverted, as they must
   * - ``checks/reset_x --netlist`` (synthesized netlist)
     - ``PASS reset_x``, no control output unknown on the RTL and the netlist
   * - ``checks/bist_netlist --netlist`` (synthesized netlist)
     - ``PASS bist_netlist``, all 9 macros passed, ``bist_pass`` rose 6163 cycles after ``rst_n``
   * - ``python3 sim/enable_duty.py --out build/activity/pa13``
     - the workload passes on the flattened RTL (run pa13)

Scan shift, timing with the new gates and the power check itself need the layout and were not run.

Release 1.3.2
-------------

Release 1.3.2 reopens the RTL for one fault: ``CTRL.SEN_RST``, a ``clk`` register, drove the asynchronous clear of the sensor reset synchronizer, so ``armed``, ``input_valid`` and ``fifo_valid`` in ``efc_sensor_if`` fell a clear delay after a ``clk`` edge, at any point of the ``sen_clk`` period. ``fifo_valid`` feeds the drop decision, which enables the 16-bit drop counter, loads ``drop_last`` and opens the drop counter's clock gate, all on the sensor's ``rst_n`` reset, which the bit does not touch. Within the setup window of a ``sen_clk`` edge the counter's bits could each take the old or the new count, so ``DROPPED_EVENTS`` could come out wrong until the next ``rst_n``.

The change (commit ``8ade692``):

- ``CTRL.SEN_RST`` (masked by ``test_mode``) passes an ``efc_sync`` on ``sen_clk_core``, ``u_core.u_reset_ctrl.u_sync_sen``, reset by the sensor's ``rst_n`` reset, in place of the ``efc_reset_sync`` of that name. Its output ``sen_stop`` clears ``armed``, ``input_valid`` and ``fifo_valid`` at a ``sen_clk`` edge.
- The sensor interface has one asynchronous clear, ``sen_por_rst_n`` (``rst_n`` through its synchronizer), which also clears the drop counter, its Gray copy and the event FIFO's write side.
- The stop takes effect at the third ``sen_clk`` edge after the write, within the 4 ``sen_clk`` cycles that the interface gives. After the bit falls, the fifth edge takes the first event, as before.

Every other asynchronous clear in the RTL was read for the same fault: ``dp_rst_n`` and ``sys_rst_n`` come from ``clk`` registers and clear ``clk`` registers only; the event FIFO's read side and the register file take ``sys_rst_n``, which ``rst_n`` alone asserts; the SPI resets come from ``rst_n`` and the ``spi_cs_n`` pin, not from a register; in the test modes every sensor and SPI reset is ``sys_rst_n`` on ``clk``. None other is a register of one clock clearing registers whose outputs reach a running register of an unrelated clock.

The check is a pair of assertions in ``efc_sensor_if``, ``held_from_rise`` and ``held_to_fall``: at each rising and each falling edge of the interface's clock, ``armed``, ``input_valid`` and ``fifo_valid`` must hold what the last rising edge gave them, unless the sensor's ``rst_n`` reset is asserted. Commit ``81fdadf`` added them to the RTL as it was. ``signoff run signoff/kolyma_efc.toml --only design,bench -j 8 --out build/sig_bench1`` then failed the bench in three runs, each at the first ``CTRL.SEN_RST`` write::

    run.test=sensor_reset  [20370000] %Error: efc_sensor_if.sv:91: Assertion failed in kolyma_efc_tb.dut.u_core.u_sensor_if.held_to_fall: 'assert' failed.
    run.test=chip_reset    [60077000] %Error: efc_sensor_if.sv:91: Assertion failed in kolyma_efc_tb.dut.u_core.u_sensor_if.held_to_fall: 'assert' failed.
    run.test=spi           [190647000] %Error: efc_sensor_if.sv:91: Assertion failed in kolyma_efc_tb.dut.u_core.u_sensor_if.held_to_fall: 'assert' failed.

With the change, ``signoff run signoff/kolyma_efc.toml --only design,bench,coverage -j 8 --out build/sig_bench2`` passed (bench 16 of 16; coverage 99.6% of lines and 98.7% of branches), and ``--only mutants -j 6 --out build/sig_mut`` passed with 27 of 30 and 19 of 20, the same four survivors as release 1.3 (5, 17, 29 and 99 of the draw above). A simulation without delays orders a clear and a clock edge cleanly, so the assertions judge the cause, a register changing away from a rising edge of its clock, and not a wrong count, which no run shows.
