Function sign-off: bench, coverage and mutants
==============================================

The bench runs eleven tests on the RTL in 3.9 s of simulation. The first sign-off run of lock, design, bench, coverage and mutants passed everything but the draw of 30 mutants over all modules, which caught 25 and needs 26::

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

Surviving mutants
-----------------

Six mutants survive, and each was read against the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - 5, ``efc_line_buffer`` flush count bit 1 of the decrement inverted
     - the flush takes 7 steps instead of 5, and the extra steps shift only empty position tags, so no pixel reaches the filter
   * - 16, ``efc_packetizer`` drop flag held
     - a packet is never dropped at the chip's rates (plan, Output bandwidth), so the flag is never set
   * - 25, test enable of a clock gate inverted
     - the gate is then always open, and the counter's registers have their own enables, so only power changes
   * - 28, ``efc_line_buffer`` held ``FILTER_MIN`` bit 3 inverted
     - the held value toggles on every step, and the number of steps from the first read to its use is even, so the value used is unchanged
   * - 93, ``efc_scanner`` first-read flag inverted
     - the settings are then taken at every read after the first, but they are used at the first middle item, 5 reads in, so only a ``FILTER_MIN`` write in those 5 cycles would show
   * - 100, line buffer row-0 tag compare stuck at 1
     - the settings are then also latched at later segments of row 0 of the same window, with the same values

Mutants 5, 25 and 28 change no output. Mutant 16 can not change one at the specified rates. Mutants 93 and 100 can, and are listed as weaknesses of the bench: a ``FILTER_MIN`` write in the first five cycles of a scan would catch them, and the bench cannot yet place an SPI write that exactly.
