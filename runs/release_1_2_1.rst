Release 1.2.1
=============

Release 1.2.1 is release 1.2's layout with the ECO's change to the testbench. Release 1.2's release run failed the mutant bar as well as the tool's top-layer row, with 25 of 30 caught against 26. At a release only the configuration's own bench counts, which was the project's testbench as it stands in ``tb/``. That bench samples the bus at each rising ``out_clk`` edge in either phase, so the mutant at ``efc_clock_invert.sv:6`` that puts ``out_clk`` back in phase with ``clk`` survived it. Nothing in the RTL, the constraints, the flow or the layout changed.

Bench change
------------

``eco/bus_phase_bench.patch`` is applied by ``make bus-phase-source`` to a copy of ``tb/`` beside the patched copies of ``rtl/`` and ``constraints/``, and the copy's ``design.json`` names the patched bench. The patch only adds lines::

     tb/kolyma_efc_tb.sv |   70 +++++++++++++++++++++++++++++++++++++++++++++++++++
     1 file changed, 70 insertions(+)

It holds ``out_data`` and ``out_valid`` to the host's window in every run, from 4.0 ns before each rising ``out_clk`` edge to 1.0 ns after it, while ``rst_n`` is high and ``test_mode`` low. The bench keeps ``clk`` 50% high and changes the bus only at rising ``clk`` edges, so with ``out_clk`` inverted every change lies 5 ns from the edges on both sides. A change in the same time step as an edge counts as after it, whichever process runs first, which is the form that a zero-delay simulation can see. A run also fails if it checked no edge. No existing check, run, watchdog or plusarg was removed or loosened, and the bench still has eleven runs, which took 4.6 s of wall time together in the bench check of run bp121_function and 5.4 s in r10's sign-off. Each run prints what it checked, for example the ``workload`` and ``tables`` runs of r10::

    bus window: 9962 rising out_clk edges and 345 bus changes checked
    bus window: 63238 rising out_clk edges and 10130 bus changes checked

On release 1.1's RTL, where ``out_clk`` is ``clk``, the patched bench fails at the first bus change (``make bus-phase-main-bench-bad``, in ``make checks-bus-phase`` and ``make ci``)::

    ERROR at 25325.0 ns: out_data changed 0.000 ns after a rising out_clk edge (edge at 25325.000 ns, hold 1.0 ns)
    BENCH FAIL: 38 errors in test workload

``bus_phase_tb`` stays as the ECO's ``[[extra_bench]]``, because it sweeps the ``clk`` high time from 45% to 55%, which the main bench does not.

Function on release 1.2's layout
--------------------------------

Run bp121_function was ``signoff run signoff/kolyma_efc_bus_phase.toml --only design,bench,gatesim,coverage,mutants -j 8`` in the development checkout on the layout of e1, which equals r9's. The main bench passed on the patched RTL, and gatesim passed all 22 items, each run on ``files.synth`` and on the ECO's final netlist from three random starts and from all ones. The mutant draw is the same as release 1.2's, and the inversion mutant is now caught by the design's own bench::

    PASS  mutants      2 of 2 items passed, 184 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

Five mutants survive, the same five as in release 1.1 (5, 16, 25, 29 and 100, where 29 is release 1.1's 28). Each was read against the RTL in the run record Function sign-off, section Surviving mutants: four change no output, and the drop flag cannot be set at the specified rates. A twelfth run was tried in a scratch copy of the patched bench to reach them. It loads a table of 15-bit codes, runs eight back-to-back windows, each with its own ``FILTER_MIN`` from 0 to 15, and places ``FILTER_MIN`` writes 8 to 10 cycles after a swap. It passed on the RTL, and in the tool's mutant run it left the same five survivors, so it was not added to the patch. Measured in that trial, the output FIFO held at most 325 of its 512 words, and the scanner left exactly 7 idle cycles between one scan's last word and the next scan's first, which bounds mutants 5 and 100 as the record derives.

Run r10
-------

Run r10 was one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``ea88c89`` with ``build/`` linked to a new empty folder under ``/var/cache``. It ran from 22:18 to 01:30 (3 hours 12 minutes) and exited 0. Release 1.1 was rebuilt first and then the ECO, and both came out equal to r9:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``6_final.odb`` sha256, r9 and r10
     - ``6_final_fill.gds``, ``strmcmp`` r9 against r10
   * - release 1.1 (``base``)
     - ``a12c43726bb54272...``, equal
     - equal (exit 0)
   * - release 1.2 and 1.2.1 (``bus_phase``)
     - ``c3054fbd3d66344e...``, equal
     - equal (exit 0)

The two sign-off runs printed::

    SIGNOFF OPEN kolyma_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN kolyma_efc_bus_phase (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` as it was, since every recorded figure equals r9's. Every figure of the ECO's report equals r9's but ``rtl_simulation_s`` (5.4 s against 4.6 s), and so do all items of the slack, electrical, corners, power, ir and grid checks. The ECO's mutants passed with 26 of 30 and 19 of 20, now by the design's own bench alone. Every own script passed on both layouts (``make checks``, ``make check-views``, ``make checks-bus-phase``), and the bad cases failed as they must, the new one among them::

    ERROR at 25325.0 ns: out_data changed 0.000 ns after a rising out_clk edge (edge at 25325.000 ns, hold 1.0 ns)
    the patched testbench failed on release 1.1's RTL, as it must

In the r10 checkout, after the sign-off:

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - ``signoff run signoff/kolyma_efc_bus_phase.toml --release -j 6 --out build/signoff/release_bus_phase``
     - ``SIGNOFF FAIL kolyma_efc_bus_phase (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults``, 50 min 30 s; mutants ``26 of 30 caught`` and ``19 of 20 caught`` by the design's own bench, record 17 of 17 against r9's figures, and the only failing item the tool's top layer (``50 nets above Metal5``, the bond pads)
   * - ``make grid`` on the ECO's sign-off run (run record Grid reports, Release 1.2.1)
     - ``PASS grid``, drop VDD 0.260% and VSS 0.238% at the peak of 49.46 mW, 0.325% and 0.297% at 1.25 times; the drop maps in ``doc/images`` are this run's
   * - ``make density-windows`` on both filled GDS files, run from the development checkout on r10's results (``WORK_HOME`` set to r10's flow folder)
     - ``PASS density_windows: every window of 6 layers within its rule``, 209 s for the ECO's GDS and 221 s for release 1.1's

Density windows
---------------

``flow/density_windows.py`` places the 800 um windows at the 400 um step as the kit's density deck does, with the extra windows that end on the top and right edges of the edge seal boundary (50 windows on this die), and reads each layer as drawing plus fill less slits. It reproduces release 1.1's lowest Metal3 window, 25.16% from (800, 1600) to (1600, 2400), and fails on the unfilled GDS (``make density-windows-bad``)::

    FAIL density_windows: Activ window (400, 0) to (1200, 800) at 23.00% is not above AFil.g2 25.00% (2 windows); Metal1 window (400, 0) to (1200, 800) at 19.71% ...

On the ECO's filled GDS of r10:

.. list-table:: Lowest and highest 800 um window, r10 (%)
   :header-rows: 1

   * - Layer
     - Lowest
     - Window (um)
     - Highest
     - Rule
     - Release 1.1 lowest (r10)
   * - Activ
     - 25.90
     - (400, 400) to (1200, 1200)
     - 42.58
     - 25 to 65
     - 25.90
   * - Metal1
     - 37.04
     - (400, 400) to (1200, 1200)
     - 51.64
     - 25 to 75
     - 37.04
   * - Metal2
     - 27.08
     - (800, 1600) to (1600, 2400)
     - 48.69
     - 25 to 75
     - 27.16
   * - Metal3
     - 25.13
     - (800, 1600) to (1600, 2400)
     - 60.71
     - 25 to 75
     - 25.16
   * - Metal4
     - 26.97
     - (800, 1600) to (1600, 2400)
     - 59.00
     - 25 to 75
     - 26.95
   * - Metal5
     - 30.16
     - (800, 1600) to (1600, 2400)
     - 56.90
     - 25 to 75
     - 30.18

The ECO's layout keeps fill from other keep-out nets and has no chain wires, and in that window it holds 0.03 points less Metal3 and 0.08 points less Metal2 than release 1.1. Metal3 keeps 0.13 points above its minimum and Activ 0.90. The kit's density deck itself passed in sign-off (drc, 3 of 3).

Before and after
----------------

.. list-table:: Release 1.2 (r9) and release 1.2.1 (r10)
   :header-rows: 1

   * - Figure
     - r9
     - r10
   * - bench that counts at a release
     - ``tb/kolyma_efc_tb.sv`` as it stands
     - the same with ``eco/bus_phase_bench.patch`` (70 lines added)
   * - mutants at the release bars, all and control
     - 25 of 30 (fail), 19 of 20
     - 26 of 30 (pass), 19 of 20
   * - mutant ``efc_clock_invert.sv:6``
     - survives the design's own bench
     - caught by it
   * - release run verdict
     - ``failed: mutants, routing``
     - ``failed: routing`` (the tool's row alone)
   * - ``6_final.odb`` sha256, release 1.1 and the ECO
     - ``a12c43726bb54272...``, ``c3054fbd3d66344e...``
     - equal
   * - filled GDS (``strmcmp``)
     - 
     - equal to r9's, both layouts
   * - lowest Metal3 window of the ECO's filled GDS
     - not measured (release 1.1: 25.16%)
     - 25.13%
   * - bus worst bit, setup at slow and hold at fast (ns)
     - 1.806, 1.928
     - 1.806, 1.928
   * - setup at slow in ``func`` and ``mbist``, hold at fast in every mode (ns)
     - 0.374, 0.145
     - 0.374, 0.145
   * - bench runs, simulated together in sign-off (s)
     - 11, 4.6
     - 11, 5.4

Open and unchecked
------------------

- The routing top-layer row stays open in both configurations as a fault of the tool, which counts the 50 bond pads on TopMetal2 as routing above Metal5. It is the only item that keeps r10 from SIGNOFF PASS and the release run from passing.
- Five mutants survive, as in release 1.1. None of them can change an output within the specification (run record Function sign-off), and the trial run above did not reach them.
- Metal3 keeps 0.13 points above its 25% minimum in the window from (800, 1600) to (1600, 2400). A later change to the fill keep-out must be judged there first.
- ``bus_phase_tb`` counts only in whole runs, as an ``[[extra_bench]]``. Its duty-cycle sweep is not part of the release bars.
- Release 1.2 itself (commit ``77b5b1e``) keeps its release-bar mutant miss. Release 1.2.1 has the same layout and replaces it.
