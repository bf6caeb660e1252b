Function sign-off: bench, coverage and mutants
==============================================

The bench runs eleven tests on the RTL, 3.07 ms of simulated time in all. The first sign-off run of lock, design, bench, coverage and mutants passed everything but the draw of 30 mutants over all modules, which caught 25 and needs 26::

    survivor 8 (all): rtl/efc_bist.sv:136: bit 0 of a constant inverted in 'state <= STATE_SWEEP;',
    in the logic of u_core.u_bist.done (Yosys's $eq, pin B, bit 0 of 2)

The mutant makes the case item of the gap state match the drain state in the logic of ``done`` alone. ``done`` then rises at the first gap between March elements, about 1,030 cycles into the run, while ``busy`` stays high and ``bist_pass`` stays low until the end. The bench read ``STATUS`` only 20 cycles after the start and at the end, so it missed the early ``BIST_DONE``. The ``bist`` run now reads ``STATUS`` and ``IRQ_STATUS`` halfway through the first run and expects ``BIST_BUSY`` with no ``BIST_DONE``. Its bounds on the run length were also narrowed from 3,072 to 10,400 cycles to the specified 6,160 to 6,200.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 25 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - lines covered
     - 99.5%
     - 99.5%
   * - branches covered
     - 99.0%
     - 99.0%
   * - ``FIGURE scan_cycles``
     - 726
     - 726
   * - ``FIGURE lost_events``
     - 0
     - 0

The after column is ``signoff run signoff/kolyma_efc.toml --only lock,design,bench,coverage,mutants`` with the ``edges`` run changed as described below. Mutant 99 of the control draw, the port-B enable of a set-1 macro stuck at 1, zeroed address 0 of that macro (row 0, columns 32 to 47) in every idle cycle, and no run had a surviving event there in a set-1 window. One corner blob of the ``edges`` run now moves along row 0 at 16 pixels a window, so every word of the first row is set in both sets, and the mutant is caught.

Filter threshold at the start of a scan
---------------------------------------

After that round six mutants survived, and survivor 93 was the only one that a test could reach::

    survivor 93 (control): rtl/efc_scanner.sv:126: u_core.u_scanner.stage1_first inverted in
    'stage1_valid && stage1_first', in the logic of u_core.u_scanner.st_first

The mutant raises ``st_first`` at every read of a scan but the first, so the line buffer keeps the ``FILTER_MIN`` of the fifth read instead of the first. Only a write that takes effect between those reads shows it. A frame cannot be placed there by its own timing, because the specification bounds the write latency only at 8 cycles, which is wider than that gap.

The ``edges`` run now places the write from a reference frame. A ``WINDOW_CYCLES`` write of 800 late in a 1000-cycle window closes the window at once, and the timer closes the next one exactly 800 cycles later. A ``FILTER_MIN`` frame that starts 810 cycles after the reference frame, at the same phase to ``clk``, takes effect the same number of cycles after its 24th edge. That is 8 to 10 cycles after the close, after the first read. The bench expects the old threshold in the closing window and the new one from the window after, and the mutated design codes that window with the new one. A second frame, 800 cycles after its reference, must apply to the closing window. Each of these windows holds a full 4 x 4 cell, whose survivors change with the threshold. The placement relies on two frames at one phase to ``clk`` taking effect the same number of cycles after their 24th edge, which holds in simulation and on the netlists.

Note that the RTL takes the value as the first read's data reach the line buffer, 2 cycles after the read and 7 after the close. A write that takes effect 5 or 6 cycles after the close therefore applies to the closing window. The specification used to take the value at the first read, which gives the next window for those writes, and *Kolyma-EFC interface* (Processing) now gives the RTL's timing. The placement keeps clear of that band all the same, and no host can aim a write into it, since the write latency is only bounded.

Packet drop path
----------------

Mutant 16 holds the packetizer's drop flag at 0, which shows only in the header after a dropped packet. The host cannot hold packets back, since the output bus has no stall input. A packet is at most 325 words, which the port sends in 650 cycles, and packets come at most once per scan (726 cycles), because a close waits for the scan. The packet being written gains at most 15 words per pooled row of 32 reads (30 symbols of 15 bits), while the port removes 16 in that time. The fill of the 512-word output FIFO is therefore highest just after a packet is complete, at that packet's length, and no packet can reach the drop path at the specified rates. The ``tables`` run now also sends 325-word packets at 16-cycle windows, where every close waits for the scan, and reports::

    five packets of 325 words at the shortest windows, at least 77 bus cycles apart

A probe on the FIFO pointers, bound into the RTL for this record and not part of the bench, saw at most 325 words in use over all eleven runs. The four lines that coverage leaves out are the same path: the pointer rewind of a dropped packet in ``efc_out_fifo`` and the ``DROPPED_PACKETS`` increment in ``efc_regs``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - lines covered
     - 99.5% (856 of 860)
     - 99.5% (856 of 860)
   * - branches covered
     - 99.0% (377 of 381)
     - 99.0% (377 of 381)
   * - simulated time, eleven runs
     - 2.95 ms
     - 3.07 ms
   * - run time at ``-j 4``
     - 3 min 32 s
     - 3 min 29 s

Both columns are ``signoff run signoff/kolyma_efc.toml --only lock,design,bench,coverage,mutants -j 4``, before and after the bench change, on the same RTL and draw. Every run passed on the RTL. With the new bench, ``signoff run signoff/kolyma_efc.toml --only gatesim -j 2`` also passed all 22 items, every run on the synthesized and the final netlist from three random starts and from all ones. The run time at ``-j 8`` was not measured.

Surviving mutants
-----------------

Five mutants survive, and each was read against the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - 5, ``efc_line_buffer`` flush count bit 1 of the decrement inverted
     - the flush takes 7 steps instead of 5, and the extra steps shift only empty position tags, so no pixel reaches the filter
   * - 16, ``efc_packetizer`` drop flag held
     - a packet is never dropped at the specified rates, as derived above, so the flag is never set
   * - 25, test enable of a clock gate inverted
     - the gate is then always open, and the counter's registers have their own enables, so only power changes
   * - 28, ``efc_line_buffer`` held ``FILTER_MIN`` bit 3 inverted
     - the held value toggles on every step, and the number of steps from the first read to its use is even, so the value used is unchanged
   * - 100, line buffer row-0 tag compare stuck at 1
     - the window settings are then also copied at segment 0 of every later row, from held values that change only at the first read of a scan, so the values used are unchanged

Mutants 5, 25, 28 and 100 change no output, which the sign-off proof, working on a cut of the design, does not show. For mutant 100, the next scan's first read enters the line buffer 3 cycles after the last flush step of the scan before, so no copy can fall between two scans. The placed ``FILTER_MIN`` writes of the ``edges`` run pass with it. Mutant 16 cannot change an output at the specified rates.
