Scan and BIST simulations on the final netlist
==============================================

Kolyma-EFC is tested through one scan chain of 4,789 flops, shifted at 25 MHz in ``scan_shift``, and through a March C- memory BIST over its nine SRAM macros at 100 MHz in ``mbist``. Two of the project's own scripts simulate both on the final netlist: ``checks/scan_shift`` and ``checks/bist_netlist``. A third, ``checks/reset_x``, looks for unknown outputs after reset on the RTL and on the same netlist. This record gives what they model, their runs on the release layout of run r7 and the bad cases that each must fail. Run r7 is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``4b4a8ab``. The r5 figures are kept as the column before.

Release 1.2.1
-------------

Release 1.2.1 changes no netlist. In run r10 (a fresh clone of commit ``ea88c89``), ``make checks-bus-phase`` gave release 1.2's results on the ECO's netlist, which is byte-equal to r9's::

    PASS scan_shift: chain of 4789 flops for 4789 scan flops with scan enable live, a walking one and 4821 random bits came out of scan_out unchanged after exactly 4789 shifts at 40 ns (72 s)
    PASS reset_x: no control output unknown from the last reset cycle to 3000 cycles after rst_n rose, on the final netlist (21 s)
    PASS bist_netlist: all 9 macros passed, bist_pass rose 6163 cycles after rst_n and stayed high (68 s)

The ECO's copy of the project's testbench (``eco/bus_phase_bench.patch``) now also holds the bus to the host's window in each of its eleven runs, and ``make bus-phase-main-bench-bad`` runs it on release 1.1's RTL, where it must fail (run record Release 1.2.1). In r10::

    ERROR at 25325.0 ns: out_data changed 0.000 ns after a rising out_clk edge (edge at 25325.000 ns, hold 1.0 ns)
    the patched testbench failed on release 1.1's RTL, as it must

Release 1.2
-----------

``make checks-bus-phase`` runs the same checks on the ECO's final netlist (``build/flow/results/ihp-sg13g2/kolyma_efc/bus_phase/6_final.v``). The ECO removes the bus chains but keeps each bus register's scan buffer, so the chain and the BIST run are unchanged (run e1)::

    PASS scan_shift: chain of 4789 flops for 4789 scan flops with scan enable live, a walking one and 4821 random bits came out of scan_out unchanged after exactly 4789 shifts at 40 ns (53 s)
    PASS reset_x: no control output unknown from the last reset cycle to 3000 cycles after rst_n rose, on the final netlist (12 s)
    PASS bist_netlist: all 9 macros passed, bist_pass rose 6163 cycles after rst_n and stayed high (53 s)

The ECO's own bench, ``eco/bus_phase_tb.sv``, drives 17 packets through the chip and holds ``out_data`` and ``out_valid`` to the host's window at each rising ``out_clk`` edge, with the high time of ``clk`` swept from 45% to 55%. ``make bus-phase-bench`` runs it on the patched RTL and ``make bus-phase-bench-bad`` on release 1.1's, where it must fail::

    bus_phase_tb: 16105 rising out_clk edges in 16105 clk cycles checked, 4648 bus words in 17 packets, 11457 idle words, 3204 out_data changes
    BENCH PASS
    BENCH FAIL: out_data changed 0.000 ns after a rising out_clk edge (edge at 23415.000 ns, hold 1.0 ns)

The kit's flop and clock gate models never change in Verilator, since their inputs pass through wires that only the specify blocks drive, so ``eco/bus_phase_cells.v`` gives plain models of ``sg13g2_dfrbpq_1`` and ``sg13g2_slgcp_1`` ahead of the kit's for these two targets. Sign-off runs the bench with its own cell models in its coverage and mutant runs.

Release 1.1
-----------

The same checks ran in ``make signoff`` of run r8 (release 1.1, a fresh clone of commit ``9938a25``) on its final netlist, whose ``6_final.odb`` has the sha256 ``a12c43726bb54272...`` of r8's sign-off, and ``make checks-bad`` was run in that checkout with the same netlist. The chain holds as many flops as the netlist has scan flops with scan enable live, BIST takes the same number of cycles, and every bad case failed for its own fault::

    PASS scan_shift: chain of 4789 flops for 4789 scan flops with scan enable live, a walking one and 4821 random bits came out of scan_out unchanged after exactly 4789 shifts at 40 ns (53 s)
    PASS reset_x: no control output unknown from the last reset cycle to 3000 cycles after rst_n rose, on the RTL and the final netlist (14 s)
    PASS bist_netlist: all 9 macros passed, bist_pass rose 6163 cycles after rst_n and stayed high (51 s)
    FAIL scan_shift: the chain holds 7 flops and the netlist 8 scan flops with scan enable live (10 less 2 tied low) (0 s)
    FAIL bist_netlist: bist_pass rose after 6163 cycles, later than 6100 (50 s)

The r8 netlist has the bus registers' scan buffers (``out_data_N_scan``) between each register and its scan successor, which the chain passes. The sections below give the runs on r7.

Netlist
-------

The checks read ``build/flow/results/ihp-sg13g2/kolyma_efc/base/6_final.v``, the netlist that the flow writes with ``6_final.odb``. In r7 that database has the sha256 of the copy in the sign-off's ``layout`` folder and of the database named in its ``report.json`` (``f0e3e823bc90444ecc148df7f085bd9d7759038fba06e67fa5efa97ff6ed01cb``). Physical-only cells (fillers, antenna diodes, bond pads) are left out of this netlist.

.. list-table::
   :header-rows: 1

   * - Layout
     - File
     - sha256
   * - r5
     - ``6_final.v`` of the base variant
     - ``7c0fe093160f667b1998da25663cd45fecaf9cd8f7ee1c33eae37fb14e0543eb``
   * - r7
     - ``6_final.v`` of the base variant, clean checkout
     - ``ec84042679c77e45c2e58c42533ccea5abd01e70bc8f7d0191a32ecf289ce39c``

The r7 netlist has 4,859 flops, all of them scan flops (4,784 ``sg13g2_sdfrbpq_1`` and 75 ``sg13g2_sdfrbpq_2``, where r5 had 4,806 and 53).

What the checks model
---------------------

Both Verilator checks build one simulation with Verilator 5.046. The standard cells are the functions of the typical Liberty, turned into Verilog by Yosys, with the two clock gates written out by hand because their Liberty has no function. The pads are buffers in the direction of their signal, the SRAM macros are the kit's behavioural model ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal``, and physical cells are empty shells. The simulation is two-state and has zero delay. Registers without a reset start at random values (seed 1).

``checks/scan_shift`` first traces the chain on the netlist, from ``scan_in`` through buffers, inverters, delay cells and pads to each scan data input and on from each flop output, and from the last flop to ``scan_out`` through at most three levels of logic (the AND with ``test_mode``). It fails on a break, a fork, a loop, an inversion, or a scan flop off the chain whose scan enable is live. Flops whose scan enable is tied low are listed as held out. The scan flops are also counted by cell, and the chain must hold exactly those whose scan enable is not tied low. The testbench then holds ``test_mode`` and ``scan_en`` high, releases ``rst_n`` after 20 cycles, waits 4 cycles and shifts a stream at 40 ns a cycle. ``scan_in`` changes 10 ns after each rising ``clk`` edge and ``scan_out`` is sampled 35 ns after it. The stream is the chain length plus 32 bits of zeros, the same length with a single one, the same length of random bits and the chain length of zeros. Every sample after the first chain length must equal the stream delayed by exactly the traced length.

``checks/bist_netlist`` holds ``test_mode`` high and ``scan_en`` low, releases ``rst_n`` 1 ns after the 20th rising edge at 10 ns a cycle and samples ``bist_pass`` at every falling edge for 10,600 cycles. It passes when ``bist_pass`` rises within 6,200 cycles (``--rise-limit``) and never falls. With ``--stuck`` the check builds a copy of the kit's SRAM model in which one cell of one macro reads stuck (``--cell`` gives the address, bit and value) and puts it in a copy of the netlist in place of that macro, and the run must then fail.

``checks/reset_x`` is a four-state simulation with Icarus Verilog of the RTL, as Yosys elaborates it, and of the final netlist. It runs ``clk`` and ``sen_clk`` at 10 ns, holds ``rst_n`` low for 20 cycles and fails if any of ``out_valid``, ``out_clk``, ``spi_miso``, ``irq``, ``bist_pass``, ``scan_out`` or ``out_data`` is unknown from the last reset cycle to 3,000 cycles after the release.

Results
-------

The r7 runs are those of ``make signoff``, which runs ``make checks`` after the sign-off with the logs under ``build/checks``. They were not held to a number of processors, and Verilator builds with four jobs. The r5 runs were held to two processors with ``taskset``. Nearly all of each time is the Verilator build.

.. list-table::
   :header-rows: 1

   * - Check
     - r5
     - r7
   * - scan shift
     - pass
     - pass
   * - chain traced
     - 4,789 flops, 70 synchronizer flops held out with scan enable tied low
     - the same
   * - first and last flop
     - ``u_core.u_bist.pass``, ``u_core.u_spi_slave.shift_out[15]``
     - the same
   * - shifts simulated
     - 19,252 at 40 ns (14,463 samples compared)
     - the same
   * - walking one at ``scan_out``
     - after 4,789 shifts
     - after 4,789 shifts
   * - time, build and run
     - 59 s (build 55 s, run 2 s)
     - 68 s (build 65 s, run 2 s)
   * - BIST
     - pass, all nine macros
     - pass, all nine macros
   * - ``bist_pass`` after ``rst_n``
     - 6,163 cycles
     - 6,163 cycles (at most 6,200 in *Kolyma-EFC interface*, Memory BIST), high to cycle 10,600
   * - cycles simulated
     - 10,620 at 10 ns
     - the same
   * - time, build and run
     - 67 s (build 66 s, run 1 s)
     - 65 s (build 63 s, run 1 s)
   * - reset
     - pass
     - pass, first packet 2,512 cycles after ``rst_n`` on the RTL and on the netlist
   * - time
     - not recorded
     - 21 s (netlist build 4 s, run 15 s)

The r7 lines::

    PASS scan_shift: chain of 4789 flops, a walking one and 4821 random bits came out of scan_out unchanged after exactly 4789 shifts at 40 ns (68 s)
    PASS bist_netlist: all 9 macros passed, bist_pass rose 6163 cycles after rst_n and stayed high (65 s)
    PASS reset_x: no control output unknown from the last reset cycle to 3000 cycles after rst_n rose, on the RTL and the final netlist (21 s)

The trace notes that the last flop reaches ``scan_out`` through logic, which is the AND with ``test_mode`` that the stitching places in front of the pad. The 4,789 flops on the chain and the 70 held out account for all 4,859.

Bad cases
---------

``make checks-bad`` was run on r7 under ``taskset -c 0-3``, so with four processors, and passed in 70 s. The scan cases are small netlists of eight scan flops under ``tests/cases``. The BIST case is the r7 final netlist with one macro faulted, and the reset case is the RTL with one reset taken out. Every case failed for the reason that the target expects. The last two BIST cases were run on r5 by hand to show that the BIST also reads the output FIFO macro and a macro of the other bank, and at the top address. They are not part of ``make checks-bad`` and were not run on r7.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - How the check failed
     - Time r5
     - Time r7
   * - ``scan_cut``
     - link from ``u_flop3`` cut
     - the chain stops after 4 flops at ``u_flop3``, and 4 scan flops are off the chain
     - 0 s
     - 0 s
   * - ``scan_swapped``
     - scan inputs of ``u_flop2`` and ``u_flop5`` swapped
     - 3 scan flops are off the chain with scan enable live
     - 0 s
     - 0 s
   * - ``scan_gate``
     - clock gate without test enable in front of two flops
     - ``scan_out`` is not ``scan_in`` delayed by 8 shifts, 14 of 120 bits differ, walking one out after 52 shifts
     - 9 s
     - 5 s
   * - ``reset_rtl``
     - ``rtl/efc_output_port.sv`` with the reset of ``out_valid`` removed
     - ``out_valid`` unknown on the RTL from the last reset cycle
     - not recorded
     - 2 s
   * - ``bist_stuck``
     - ``u_core.u_bank1.g_macro[3]``, address 5, bit 7 stuck at 0
     - ``bist_pass`` stayed low for 10,600 cycles
     - 74 s
     - 61 s
   * - output FIFO, r5 only
     - ``u_core.u_out_fifo.u_ram.u_macro``, address 5, bit 7 stuck at 1
     - ``bist_pass`` stayed low for 10,600 cycles
     - 65 s
     - not run
   * - bank 0, r5 only
     - ``u_core.u_bank0.g_macro[0]``, address 1023, bit 31 stuck at 1
     - ``bist_pass`` stayed low for 10,600 cycles
     - 82 s
     - not run

The r7 line of the BIST case::

    FAIL bist_netlist: bist_pass stayed low for 10600 cycles after rst_n rose in mbist (61 s)

The same target holds the other own checks to their bad inputs. On r7 each failed as it must, and the two cases at the limit passed.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Result on r7
   * - ``current_over``
     - a small grid whose Metal5 strap carries more than its share
     - fail, ``VDD Metal5 at 107% of its share``
   * - ``current_line``
     - a current file with a line of 6 fields
     - fail, ``VDD.current.csv:6 cannot be read``
   * - ``tm2_4um``
     - two wide TopMetal2 lines 4 um apart over 60 um
     - fail, 1 place, the closest 4.000 um
   * - ``tm2_5um``
     - the same lines 5 um apart
     - pass
   * - ``keepout_inside``
     - a Metal1 square placed through a cell instance, 0.2 um inside the north edge of the keep-out
     - fail, ``1 shape below TopMetal1 in the keep-out on Metal1.drawing 8/0 up to 0.200 um deep``
   * - ``keepout_no_rows``
     - a DEF without ``ROW`` lines, so no core corner
     - fail, ``keepout_no_rows.def has no ROW lines``
   * - ``keepout_outside``
     - the Metal1 square abutting the north edge
     - pass

Commands, with ``$PYTHON_EXE`` as the interpreter::

    make signoff SIGNOFF_FLAGS=--record
    taskset -c 0-3 make checks-bad
    checks/bist_netlist --stuck u_core.u_out_fifo.u_ram.u_macro --cell 5 7 1 --out build/test/r5/bist_stuck_fifo
    checks/bist_netlist --stuck 'u_core.u_bank0.g_macro[0].u_ram.u_macro' --cell 1023 31 1 --out build/test/r5/bist_stuck_bank0

The last two are the r5 hand runs. ``make check-scan``, ``make check-bist`` and ``make check-reset`` run the checks alone. Another netlist is given with ``NETLIST=`` or ``--netlist``.

Chain length
------------

The trace used to take its own length as the one to shift, so a scan flop that the chain left out was caught only when its scan data pin was connected. ``write_verilog`` leaves an unconnected pin out of the instance, and a flop bypassed with an open scan input was therefore counted nowhere. The check now counts every instance of a cell with a scan input (``sg13g2_sdfbbp_1``, ``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbp_2``, ``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2`` in the kit), takes away those whose scan enable is tied low and fails when the traced chain holds a different number. Both numbers are printed. The 70 synchronizer flops that ``flow/stitch.tcl`` holds out have their scan enable tied low, so the r7 netlist has 4,789 scan flops for the chain out of 4,859.

The new bad case, ``scan_bypass``, is the eight-flop chain of the other cases with ``u_flop5`` taking its scan data from ``u_flop3`` (through the hold buffer) and the ``SCD`` pin of ``u_flop4`` left out. The check before the change shifted through the 7 flops that remain and passed it.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - r7 netlist, scan flops counted
     - none
     - 4,859, of which 70 with scan enable tied low
   * - r7 netlist, chain traced
     - 4,789 flops
     - 4,789 flops for 4,789 scan flops
   * - r7 netlist, result
     - pass (55 s)
     - pass (46 s, build 43 s, run 3 s)
   * - ``scan_bypass``
     - pass, chain of 7 flops shifted
     - fail, 7 flops for 8 scan flops

The lines after the change::

    scan flops: 4859, 70 with scan enable tied low, 4789 for the chain
    PASS scan_shift: chain of 4789 flops for 4789 scan flops with scan enable live, a walking one and 4821 random bits came out of scan_out unchanged after exactly 4789 shifts at 40 ns (46 s)
    FAIL scan_shift: the chain holds 7 flops and the netlist 8 scan flops with scan enable live (10 less 2 tied low) (0 s)

The r7 run was ``make check-scan NETLIST=`` on the ``6_final.v`` of the clean checkout (sha256 as above), and ``make checks-bad`` with the same netlist passed in 97 s. Both were held to four processors with ``taskset -c 0-3``. The scan check now prints every fault on its ``FAIL`` line, so ``scan_cut`` and ``scan_swapped`` also show the short chain there, and every scan case still failed for the reason that the target expects.

What was not simulated
----------------------

- Capture. ``scan_en`` stays high for the whole scan run, so no capture cycle, no change of ``scan_en`` between shift and capture and no test pattern of the logic is simulated. No fault coverage is measured.
- Timing. All runs are zero-delay, with no SDF annotation. Hold and setup of the shift path at 25 MHz, and the BIST at 100 MHz, are covered by sign-off's static timing of the ``scan_shift`` and ``mbist`` modes, not by these runs. No run is at speed in the sense of timing.
- SRAM timing. The macros are the kit's ideal behavioural model, without access time, setup or hold.
- Unknown values in the test modes. Verilator is two-state, and ``checks/reset_x`` runs only ``func``.
- ``rst_n`` during shifting, and a change of ``test_mode``, are not simulated.
- The BIST started by the host in ``func`` (``CTRL.BIST_START`` over SPI), the ``BIST_FAIL`` and ``STATUS`` registers and the clear pass after the run are not simulated on the netlist. The RTL bench covers them.
- Only one macro was faulted on r7, and three on r5. That the BIST reads the others is shown only by the passing run, which does not tell a macro that was tested from one that was skipped.
- The antenna diodes and other physical-only cells are not in the simulated netlist.

Weaknesses of the checks
------------------------

- ``checks/bist_netlist`` accepted a rise of ``bist_pass`` up to 10,400 cycles after ``rst_n`` in r7's ``make signoff``, while *Kolyma-EFC interface* allows at most 6,200. It now holds the rise to 6,200 cycles. Run again on the r7 netlist it printed ``PASS bist_netlist: all 9 macros passed, bist_pass rose 6163 cycles after rst_n and stayed high (58 s)``, and its new bad case in ``make checks-bad`` (``bist_late``, a limit of 6,100 on the same netlist) printed ``FAIL bist_netlist: bist_pass rose after 6163 cycles, later than 6100``.
- ``checks/scan_shift`` takes a flop whose scan enable is tied low as held out on purpose, and does not ask whether it is a synchronizer. A flop bypassed with its scan enable tied low, as the synchronizers have it, would pass. A flop or latch without a scan input was not seen in r7's ``make signoff``, and the check fails on one: its bad case (``scan_plain``, a plain ``sg13g2_dfrbpq_1`` beside a correct chain) printed ``FAIL scan_shift: 1 flops or latches have no scan input: u_plain``, and run again on the r7 netlist it printed ``PASS scan_shift: chain of 4789 flops, a walking one and 4821 random bits came out of scan_out unchanged after exactly 4789 shifts at 40 ns (55 s)``.
- The scan bad cases are hand-made eight-flop netlists. They show the logic of the check but are not faults in the final netlist. The BIST case is a fault in the final netlist.
- Verilator is started with four build jobs in ``checks/gatesim.py``. The r7 runs inside ``make signoff`` were not held from outside, so their times depend on the load of the machine.
