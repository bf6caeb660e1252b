Release 1.2
===========

Release 1.2 is the layout of the ECO ``bus_phase`` in run r9, one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``77b5b1e`` with ``build/`` linked to a new empty folder under ``/var/cache``. It forwards ``clk`` inverted on ``out_clk``, and moves the delay that the output bus needs from the 17 data chains to one chain on the ``out_clk`` branch (run record Bus phase). No register, no other port and no other net changed.

Runs
----

Run r9 was started at 17:53. ``make signoff`` rebuilt release 1.1 from its unchanged RTL, constraints and flow, whose ``6_final.odb`` has the sha256 of r8's (``a12c43726bb54272...``), then built the ECO on it and ran both sign-off configurations and the project's own scripts on both layouts. The ECO's ``6_final.odb`` (``c3054fbd3d66344e...``) equals that of the development run e1, on which the ECO was judged, and ``strmcmp`` finds the two filled GDS files equal. It took 3 hours 5 minutes and exited 0. The two sign-off runs printed::

    SIGNOFF OPEN kolyma_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN kolyma_efc_bus_phase (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Every own script passed on both layouts (``make checks``, ``make check-views`` and ``make checks-bus-phase``), and ``test-floorplan-check``, ``bus-phase-bench-bad`` and ``bus-phase-bad-master`` failed their bad cases as they must. Both configurations' figures were recorded in ``runs/signoff.csv``; release 1.1's rows did not change. In the r9 checkout, after the sign-off:

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
     - Record
   * - ``signoff run signoff/kolyma_efc_bus_phase.toml --release -j 6 --out build/signoff/release_bus_phase``
     - ``SIGNOFF FAIL kolyma_efc_bus_phase (not signed off): 29 passed; failed: mutants, routing``, record 17 of 17 against r9, 47 min; mutants 25 of 30 against the design's own bench alone (below)
     - this record
   * - ``make bus-phase-window``
     - the slack of each bus bit and the window at the pins, equal to e1's
     - Bus phase
   * - ``make grid`` and ``make endpoints`` on the ECO's sign-off run
     - ``PASS grid``, drop 0.325% and 0.297% at 1.25 times the peak of 49.46 mW, current density within 70% of the limits; every endpoint session matched sign-off's worst slack (setup 0.374 ns at ``bist_pass``, then 1.280 ns at ``store_data[11]``, hold 0.145 ns)
     - this record
   * - ``make fill-coupling`` on the ECO's layout
     - drawn setup 0.371 ns and hold 0.145 ns, one-sided hold 0.098 ns, bound 0.114 ns at ``bist_pass``; no path with a negative bound (run on e1's sign-off, whose layout and figures equal r9's)
     - Fill coupling on the worst paths, Release 1.2
   * - ``make drc-extra FLOW_VARIANT=bus_phase``
     - ``PASS drc 3 of 3 items passed, 15147 s`` on e1's GDS, which ``strmcmp`` finds equal to r9's; every group of the extra rules, the front-end and latch-up groups included, ended with no marker, and the 958 ``Pad.fR`` markers inside the bond pads and their I/O cells are not counted, as on release 1.0
     - this record

Before and after
----------------

.. list-table:: Release 1.1 (r8) and release 1.2 (r9)
   :header-rows: 1

   * - Figure
     - r8
     - r9
   * - output bus, worst bit: setup at slow, hold at fast (ns)
     - 0.543, 0.327 (``out_clk`` in phase, 0.3 ns and 0.05 ns uncertainty)
     - 1.806, 1.928 (``out_clk`` inverted, 0.8 ns and 0.55 ns uncertainty)
   * - output bus, worst bit: hold at slow, setup at fast (ns)
     - 2.728, 3.531
     - 0.439, 0.903
   * - setup at slow, ``func`` and ``mbist`` (ns)
     - 0.374 (``bist_pass``)
     - 0.374 (``bist_pass``)
   * - setup at typical, fast (ns)
     - 2.526, 3.531
     - 1.256, 0.903 (output bus)
   * - hold at fast, every mode (ns)
     - 0.145
     - 0.145
   * - hold at slow, typical (ns)
     - 0.161, 0.248
     - 0.161, 0.248
   * - port registers from the mean arrival (ns)
     - 0.453
     - 0.453
   * - clock slew at typical (ps)
     - 63
     - 62
   * - cell area (um2), placed cells
     - 600,668, 33,512
     - 598,614, 33,383
   * - bus delay cells
     - 133 (17 chains)
     - 3 (one branch)
   * - power at the workload (mW)
     - 49.44
     - 49.46
   * - static drop VDD, VSS at peak
     - 0.260%, 0.238%
     - 0.260%, 0.238%
   * - ``out_clk`` arcs at 5 pF, slow (ns)
     - 6.314 (rise after rise), 6.795 (fall after fall)
     - 8.207 (fall after rise), 9.030 (rise after fall)
   * - ``[frozen]`` against release 1.1
     - 
     - pass: 4 cells added, 133 removed, 0 moved, 0 resized, 156 nets rerouted

Open and unchecked
------------------

- The routing top-layer row stays open in both configurations as a fault of the tool. signoff 1.6d was run again on r8's layout and still counts the 50 bond pads on TopMetal2.
- The release bars fail mutants as well as the tool's row. At a release only the design's own bench counts, and the locked testbench captures the bus at the rising ``out_clk`` edge whatever its phase, so the new mutant ``efc_clock_invert.sv:6`` (``clk`` inverted at pin A of ``u_core.u_out_clock.u_cell``, which puts ``out_clk`` back in phase) survives it::

      fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

  ``bus_phase_tb`` catches it, and r9's whole run, which counts the ECO's bench, passed with 26 of 30 and 19 of 20. The locked testbench is not changed by the project, so this is listed and not mended here. Release 1.2.1 mends it with a patch to the ECO's copy of the testbench (run record Release 1.2.1).
- Hold at the slow corner is now the smallest bus slack (0.439 ns), because the ``clk`` pad passes the falling edge about 0.66 ns later than the rising edge at the slow corner (run record Bus phase). It has no target of its own.
- The hold buffers that the tree stage adds for the sensor inputs are left as they are.
- The lowest Metal3 density window of the new fill was not measured in r9; the density deck passed. Release 1.2.1 measured it on the same layout at 25.13% (run record Release 1.2.1).
