Release 1.1
===========

Release 1.1 is the layout of run r8, one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``9938a25`` with ``build/`` linked to a new empty folder under ``/var/cache``. It keeps the RTL, the floorplan and the pad ring of release 1.0 (run r7, commit ``4b4a8ab``) and recovers the timing margin that the metal fill took from release 1.0. No RTL changed.

Changes
-------

Three causes had been named in the records of release 1.0, and each was taken up.

- Hold buffers. The ten cells on ``access_address`` to ``window_cycles`` and most of the other 1,563 hold buffers of r7 came from the hold repair of the global route stage, which read long clock wires 0.45 ns slow at the fast corner because the platform's Metal2 to Metal5 resistances are up to five times the kit's (run record Hold buffers). The flow now takes the kit's sheet resistance, and an ECO step takes each hold buffer and delay cell down to the smallest master that keeps the hold margin on every path through it. The hold margin of the ECO is 0.15 ns (0.05 ns in r7).
- Output bus. The bus registers and the ``out_clk`` pad share a clock subtree, each register drives its pad through its chain and an ``sg13g2_buf_8`` beside it, and its scan successor takes ``Q`` through a buffer of its own. The ECO sizes each chain for 0.3 ns of hold at the fast corner (run record Output bus).
- Fill. The metal fill keeps 0.75 to 2.0 um from other metal on Metal2 to Metal5, and 2.5 um (0.5 um on the layers above and below) from the nets of the 20 worst setup paths of ``func`` and ``mbist`` (run record Fill coupling on the worst paths).

The hand-off views also changed. Each Liberty model has ``out_clk`` arcs from ``clk`` that match STA within 10 ps, and ``make check-views`` passes and is part of ``make signoff`` (run record Hand-off views against the pin table). ``checks/scan_shift`` holds the traced chain to the number of scan flops, the interface gives the cycle at which ``FILTER_MIN`` is taken, and ``fill.py`` now fails on a fault, which klayout had let pass with status 0.

Runs
----

Run r8 was started at 13:31 and ``make signoff`` exited 0 after 1 hour 55 minutes. Every stage was rebuilt, the three ECO rounds included, and its ``6_final.odb`` has the same sha256 (``a12c43726bb54272...``) as trial b1's, which the records of the changes were made on. The sign-off printed::

    SIGNOFF OPEN kolyma_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every script of ``make checks`` passed, ``make check-views`` passed, and ``test-floorplan-check`` failed its bad case in every group as it must. The figures were recorded in ``runs/signoff.csv``. In the r8 checkout, after the sign-off:

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
     - Record
   * - ``signoff run signoff/kolyma_efc.toml --release -j 6 --out build/signoff/release``
     - ``SIGNOFF FAIL kolyma_efc (not signed off): 29 passed; failed: routing``, record 17 of 17 against r8, 45 min
     - this record
   * - ``make endpoints``
     - every session matched sign-off's worst slack
     - Timing margins at the worst endpoints, Release 1.1
   * - ``make grid``
     - ``PASS grid``, drop 0.32% at 1.25 times peak
     - Grid reports, Release 1.1
   * - ``make fill-coupling``
     - drawn setup 0.371 ns and hold 0.143 ns, one-sided hold 0.101 ns, bound 0.114 ns at ``bist_pass``; no path with a negative bound
     - Fill coupling on the worst paths, Release 1.1
   * - ``make checks-bad``, ``make check-views-bad``
     - every bad case failed for its own fault
     - Scan and BIST simulations on the final netlist, Hand-off views against the pin table

Before and after
----------------

.. list-table:: Release 1.0 (r7) and release 1.1 (r8)
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - setup at slow, ``func`` and ``mbist`` (ns)
     - 0.166 (``window_cycles[2]``, hold chain)
     - 0.374 (``bist_pass``, port budget)
   * - setup at slow, ``scan_shift`` (ns)
     - 5.374
     - 5.278
   * - setup at typical, fast (ns)
     - 2.301, 3.381
     - 2.526, 3.531
   * - hold at fast, every mode (ns)
     - 0.060
     - 0.145
   * - hold at slow, typical (ns)
     - 0.303, 0.170
     - 0.161, 0.248
   * - output bus, worst bit: setup at slow, hold at fast (ns)
     - 0.257, 0.189
     - 0.543, 0.327
   * - port registers from the mean arrival (ns)
     - 0.474
     - 0.453
   * - clock slew at typical (ps)
     - 68
     - 63
   * - hold buffers in the final database
     - 1,563, all ``sg13g2_dlygate4sd3_1``
     - 1,350, of which 764 ``sg13g2_dlygate4sd3_1``, 111 ``sd2``, 187 ``sd1`` and 288 buffers
   * - fill estimate, setup at slow: drawn, bound, one-sided (ns)
     - -0.142, -0.364, -0.617 (20 endpoints)
     - 0.371, 0.114, 0.114 (50 endpoints)
   * - fill estimate, hold at fast: drawn, bound, one-sided (ns)
     - 0.064, 0.077, -0.008 (20 endpoints)
     - 0.143, 0.131, 0.101 (50 endpoints)
   * - fill spacing on Metal2 to Metal5 (um)
     - 0.5
     - 0.75, 1.0, 1.5, 2.0, and the keep-out around the worst setup paths
   * - cell area (um2), placed cells
     - 605,645, 33,576
     - 600,668, 33,512
   * - power at the workload's peak (mW)
     - 49.27
     - 49.44
   * - static drop at 1.25 times peak, ``VDD`` and ``VSS``
     - 0.320%, 0.311%
     - 0.324%, 0.297%
   * - Liberty views, ``make check-views``
     - fails (no ``out_clk`` arc)
     - passes
   * - ``make signoff``, from a clean checkout
     - 2 h 8 min, SIGNOFF OPEN, 28 passed
     - 1 h 55 min, SIGNOFF OPEN, 28 passed

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - r8
     - Met
   * - setup at slow at least +0.30 ns, ``func`` and ``mbist``
     - 0.374 ns
     - yes
   * - hold at fast at least +0.10 ns, every mode
     - 0.145 ns
     - yes
   * - no slew, load or fanout miss, other sign-off items as in r7
     - electrical 28 of 28, 28 items passed, only the routing row open
     - yes
   * - every bus bit: setup at slow at least 1.0 ns
     - 0.543 ns
     - no (row ``bus-setup``)
   * - every bus bit: hold at fast at least 0.3 ns
     - 0.327 ns
     - yes
   * - port registers inside the 0.5 ns band
     - 0.453 ns
     - yes
   * - drawn fill: setup at least +0.10 ns, hold at least +0.05 ns, one-sided hold at least 0
     - 0.371, 0.143 and 0.101 ns, on 50 endpoints a mode
     - yes
   * - fill spacing widest with a clean density deck
     - 0.75, 1.0, 1.5 and 2.0 um and the setup keep-out, drc 3 of 3
     - yes
   * - ``make check-views`` passes, bad views fail
     - pass, 8 of 8 bad views fail
     - yes

What is open
------------

- The routing top layer, a fault of the tool (``tool:`` row in ``signoff/pending``), as in r7.
- The output bus keeps 0.543 ns of setup at the slow corner against the 1.0 ns aimed for, with 0.327 ns of hold (row ``bus-setup``). The sum of the two is bounded at about 0.9 ns by the pads and by the 2.65 times longer register-to-pad delay at the slow corner (run record Output bus). One structure was built (b1, the shared subtree with the hold-first chains), and the cell ratios of other chains were timed on a test netlist; no further attempt was made.
- The tree stage's hold repair still adds about 780 hold buffers for the sensor inputs with both corners loaded; the ECO takes back what the layout does not need, down to ``sg13g2_buf_1`` (run record Hold buffers).
- The kit's extra DRC rules were run on release 1.0's layout, not on this one (over four hours).
- ``fill.py``'s keep-out leaves 0.16% of Metal3 above the 25% minimum in the 800 um window at (800, 1600). A change that moves the worst setup paths can take it below, which the density deck of the next run will show.
