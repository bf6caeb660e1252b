Scan and BIST simulations on the final netlist
==============================================

Kolyma-EFC is tested through one scan chain of 4,789 flops, shifted at 25 MHz in ``scan_shift``, and through a March C- memory BIST over its nine SRAM macros at 100 MHz in ``mbist``. Two of the project's own scripts simulate both on the final netlist: ``checks/scan_shift`` and ``checks/bist_netlist``. This record gives what they model, the runs on the layout of run r5 and the bad cases that each must fail. The tables have one column of results for each netlist, so that a later netlist adds a column.

Netlist
-------

Both checks read ``build/flow/results/ihp-sg13g2/kolyma_efc/base/6_final.v``, the netlist that the flow writes with ``6_final.odb``. That database is the one of the recorded sign-off run r5 (the same sha256 as the copy in that run's ``layout`` folder). Physical-only cells (fillers, decaps, antenna diodes, bond pads) are left out of this netlist.

.. list-table::
   :header-rows: 1

   * - Layout
     - File
     - sha256
   * - r5
     - ``6_final.v`` of the base variant
     - ``7c0fe093160f667b1998da25663cd45fecaf9cd8f7ee1c33eae37fb14e0543eb``

What the checks model
---------------------

Both checks build one simulation with Verilator 5.046. The standard cells are the functions of the typical Liberty, turned into Verilog by Yosys, with the two clock gates written out by hand because their Liberty has no function. The pads are buffers in the direction of their signal, the SRAM macros are the kit's behavioural model ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal``, and physical cells are empty shells. The simulation is two-state and has zero delay. Registers without a reset start at random values (seed 1).

``checks/scan_shift`` first traces the chain on the netlist, from ``scan_in`` through buffers, inverters, delay cells and pads to each scan data input and on from each flop output, and from the last flop to ``scan_out`` through at most three levels of logic (the AND with ``test_mode``). It fails on a break, a fork, a loop, an inversion, or a scan flop off the chain whose scan enable is live. Flops whose scan enable is tied low are listed as held out. The testbench then holds ``test_mode`` and ``scan_en`` high, releases ``rst_n`` after 20 cycles, waits 4 cycles and shifts a stream at 40 ns a cycle. ``scan_in`` changes 10 ns after each rising ``clk`` edge and ``scan_out`` is sampled 35 ns after it. The stream is the chain length plus 32 bits of zeros, the same length with a single one, the same length of random bits and the chain length of zeros. Every sample after the first chain length must equal the stream delayed by exactly the traced length.

``checks/bist_netlist`` holds ``test_mode`` high and ``scan_en`` low, releases ``rst_n`` 1 ns after the 20th rising edge at 10 ns a cycle and samples ``bist_pass`` at every falling edge for 10,600 cycles. It passes when ``bist_pass`` rises within 10,400 cycles and never falls. With ``--stuck`` the check builds a copy of the kit's SRAM model in which one cell of one macro reads stuck (``--cell`` gives the address, bit and value) and puts it in a copy of the netlist in place of that macro, and the run must then fail.

Results
-------

Each run had its own ``--out`` folder under ``build/test/r5``, and was held to two processors with ``taskset``, so the times are those of two processors. Nearly all of each time is the Verilator build.

.. list-table::
   :header-rows: 1

   * - Check
     - r5
   * - scan shift
     - pass
   * - chain traced
     - 4,789 flops, 70 synchronizer flops held out with scan enable tied low
   * - shifts simulated
     - 19,252 at 40 ns (14,463 samples compared)
   * - walking one at ``scan_out``
     - after 4,789 shifts
   * - time, build and run
     - 59 s (build 55 s, run 2 s)
   * - BIST
     - pass, all nine macros
   * - ``bist_pass`` after ``rst_n``
     - 6,163 cycles (at most 6,200 in *Kolyma-EFC interface*, Memory BIST), high to cycle 10,600
   * - cycles simulated
     - 10,620 at 10 ns
   * - time, build and run
     - 67 s (build 66 s, run 1 s)

The lines of the two runs::

    PASS scan_shift: chain of 4789 flops, a walking one and 4821 random bits came out of scan_out unchanged after exactly 4789 shifts at 40 ns (59 s)
    PASS bist_netlist: all 9 macros passed, bist_pass rose 6163 cycles after rst_n and stayed high (67 s)

The trace notes that the last flop, ``u_core.u_spi_slave.shift_out[15]``, reaches ``scan_out`` through logic, which is the AND with ``test_mode`` that the stitching places in front of the pad. Every one of the 4,859 flops of the netlist is a scan flop (4,806 ``sg13g2_sdfrbpq_1`` and 53 ``sg13g2_sdfrbpq_2``), so the 4,789 on the chain and the 70 held out account for all of them.

Bad cases
---------

The three scan cases are small netlists of eight scan flops under ``tests/cases``. The BIST cases are the final netlist with one macro faulted. Every case failed for the reason that ``make checks-bad`` expects. The last two BIST cases are not part of ``make checks-bad``. They were run to show that the BIST also reads the output FIFO macro and a macro of the other bank, and at the top address.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - How the check failed on r5
     - Time
   * - ``scan_cut``
     - link from ``u_flop3`` cut
     - the chain stops after 4 flops at ``u_flop3``, and 4 scan flops are off the chain
     - 0 s
   * - ``scan_swapped``
     - scan inputs of ``u_flop2`` and ``u_flop5`` swapped
     - 3 scan flops are off the chain with scan enable live
     - 0 s
   * - ``scan_gate``
     - clock gate without test enable in front of two flops
     - ``scan_out`` is not ``scan_in`` delayed by 8 shifts, 14 of 120 bits differ, walking one out after 52 shifts
     - 9 s
   * - ``bist_stuck``
     - ``u_core.u_bank1.g_macro[3]``, address 5, bit 7 stuck at 0
     - ``bist_pass`` stayed low for 10,600 cycles
     - 74 s
   * - output FIFO
     - ``u_core.u_out_fifo.u_ram.u_macro``, address 5, bit 7 stuck at 1
     - ``bist_pass`` stayed low for 10,600 cycles
     - 65 s
   * - bank 0
     - ``u_core.u_bank0.g_macro[0]``, address 1023, bit 31 stuck at 1
     - ``bist_pass`` stayed low for 10,600 cycles
     - 82 s

Commands, with ``$PYTHON_EXE`` as the interpreter::

    checks/scan_shift --out build/test/r5/scan_shift
    checks/bist_netlist --out build/test/r5/bist_netlist
    checks/scan_shift --netlist tests/cases/bad_scan_cut.v --out build/test/r5/scan_cut
    checks/scan_shift --netlist tests/cases/bad_scan_swapped.v --out build/test/r5/scan_swapped
    checks/scan_shift --netlist tests/cases/bad_scan_gate.v --out build/test/r5/scan_gate
    checks/bist_netlist --stuck --out build/test/r5/bist_stuck
    checks/bist_netlist --stuck u_core.u_out_fifo.u_ram.u_macro --cell 5 7 1 --out build/test/r5/bist_stuck_fifo
    checks/bist_netlist --stuck 'u_core.u_bank0.g_macro[0].u_ram.u_macro' --cell 1023 31 1 --out build/test/r5/bist_stuck_bank0

``make check-scan``, ``make check-bist`` and ``make checks-bad`` run the same checks with their logs under ``build/checks``. Another netlist is given with ``NETLIST=`` or ``--netlist``.

What was not simulated
----------------------

- Capture. ``scan_en`` stays high for the whole scan run, so no capture cycle, no change of ``scan_en`` between shift and capture and no test pattern of the logic is simulated. No fault coverage is measured.
- Timing. Both runs are zero-delay, with no SDF annotation. Hold and setup of the shift path at 25 MHz, and the BIST at 100 MHz, are covered by sign-off's static timing of the ``scan_shift`` and ``mbist`` modes, not by these runs. No run is at speed in the sense of timing.
- SRAM timing. The macros are the kit's ideal behavioural model, without access time, setup or hold.
- Unknown values. Verilator is two-state, so X propagation is not simulated here. ``checks/reset_x`` runs a four-state simulation with Icarus for the outputs after reset.
- ``rst_n`` during shifting, and a change of ``test_mode``, are not simulated.
- The BIST started by the host in ``func`` (``CTRL.BIST_START`` over SPI), the ``BIST_FAIL`` and ``STATUS`` registers and the clear pass after the run are not simulated on the netlist. The RTL bench covers them.
- Only three of the nine macros were faulted. That the BIST reads the other six is shown only by the passing run, which does not tell a macro that was tested from one that was skipped.
- The antenna diodes and other physical-only cells are not in the simulated netlist.

Weaknesses of the checks
------------------------

- ``checks/bist_netlist`` accepts a rise of ``bist_pass`` up to 10,400 cycles after ``rst_n``, while *Kolyma-EFC interface* allows at most 6,200 and the RTL bench holds the run to 6,160 to 6,200 cycles. A netlist whose BIST ran too long would pass. The r5 netlist rose at 6,163.
- ``checks/scan_shift`` compares ``scan_out`` with the length that it traced and does not hold that length to 4,789. A lost flop is caught only as a scan flop off the chain with a live scan enable. A flop without a scan multiplexer would not be seen at all. There is none in r5.
- The scan bad cases are hand-made eight-flop netlists. They show the logic of the check but are not faults in the final netlist. The BIST cases are faults in the final netlist.
- Verilator is started with four build jobs in ``checks/gatesim.py``. The runs here were held to two processors from outside.
