Bus phase
=========

Release 1.1 forwards ``clk`` to ``out_clk`` in phase, so each bus word changes right after the edge at which the host takes the word before it. The host's 1.0 ns of hold then needed about 1.9 ns from a bus register's clock pin to its pad at the fast corner, and the chains of ``sg13g2_dlygate4sd3_1`` that gave it took about 5.0 ns at the slow corner. Setup and hold shared about 0.9 ns, and the worst bits of r8 kept 0.543 ns of setup at the slow corner and 0.327 ns of hold at the fast corner (run record Output bus).

The ECO ``bus_phase`` forwards the inverted clock, so that the host captures half a period after launch, and moves the added delay from the 17 data chains to one chain on the ``out_clk`` branch. It is made on release 1.1's final database, and release 1.1's RTL, constraints and flow are unchanged.

Change
------

``eco/bus_phase.patch`` drives ``out_clk`` through an ``sg13g2_inv_8`` in the wrapper ``efc_clock_invert`` and generates ``out_clk`` from ``clk`` with ``-invert``. It adds 0.5 ns of uncertainty from ``clk`` to ``out_clk`` for setup and for hold, since the capture edge now follows the falling edge of ``clk``, whose high time may be 45% to 55% of the period. ``make bus-phase`` applies the patch to a copy under ``build/bus_phase/source``, synthesizes that copy for equivalence, and runs ``eco/bus_phase.tcl`` on release 1.1's ``6_final.odb`` in two rounds:

1. the 17 chains are removed and their nets joined before ``global_route -start_incremental``, then the inverter and a first branch of four delay cells are inserted between ``bus_clock_out_clk`` and the ``out_clk`` pad, placed with every other cell locked, and routed;
2. the branch is sized from the first round's extracted timing (``eco/bus_phase_size.tcl``) and rebuilt in place.

Every insertion and connection checks its result, and the flow's ``size_for_loads`` now stops when ``swapMaster`` refuses a master. ``dont_touch`` is cleared on the cells and nets that change and set again after routing. Antennas are repaired, and fill (same spacing, keep-out recomputed on the ECO's worst paths), seal ring, GDS and views are built again.

Removal trial
-------------

The trial removed the chains before the incremental global route started, and the router took the joined nets without complaint. Lines from the first round's log::

    bus_phase: 133 chain cells removed, 0 taken down to sg13g2_buf_1
    [WARNING GRT-0300] Timing is not available, setting critical nets percentage to 0.
    bus_phase: branch of 5 cells: sg13g2_inv_8 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
    eco: 6 nets to route again
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Each of the 17 joined nets (register ``Q`` to the ``sg13g2_buf_8`` pad driver, with the scan successor's ``sg13g2_buf_1``) had a routed wire afterwards, and sign-off's routing check found no open or short. No chain cell is left, so the ``sg13g2_buf_1`` fallback was not used. The GRT-0703 of release 1.1 came from ``remove_buffers`` inside the incremental route, which this ECO does not call.

Sizing
------

The clock path above ``bus_clock_root`` carries the rising edge to the data and the falling edge to ``out_clk``. The ``clk`` input pad passes a falling edge about 0.66 ns later than a rising one at the slow corner (``u_pad_clk/p2c`` 0.83 to 0.95 ns against 0.22 to 0.24 ns), and 0.28 ns later at the fast corner, so the 2.7 ns branch that the plan estimated was too long. The first round's four delay cells left hold at the slow corner negative, and the second round took one cell out.

.. list-table:: Worst bus bit in ``func`` on the ECO's own extraction (ns)
   :header-rows: 1

   * - Round
     - Branch, slow and fast
     - Setup, slow
     - Hold, fast
     - Hold, slow
     - Setup, fast
   * - 1: inverter and four ``sg13g2_dlygate4sd3_1``
     - 2.677, 1.153
     - 2.376
     - 1.662
     - -0.192
     - 1.148
   * - 2: inverter and three
     - 2.049, 0.887
     - 1.806
     - 1.928
     - 0.439
     - 0.903

The sizing step aims at equal setup at the slow corner and hold at the fast corner. Its second call, on the final round, asked for 0.04 ns more branch delay at the fast corner, under half the smallest step, and left the branch as it was. At the slow corner setup and hold share only about 2.25 ns, because about 10 ns of clock and pad delay there carry the 5% derates, so 0.44 ns of hold at the slow corner is what centring the two targets leaves.

Each bus bit
------------

Sign-off slack of each bit in ``func``, from ``eco/bus_phase_timing.tcl`` on the parasitics of each sign-off run (r8 with the project's constraints, e1 with the patched ones, ``make bus-phase-window``).

.. list-table:: Setup at the slow corner and hold at the fast corner (ns)
   :header-rows: 1

   * - Bit
     - r8 setup
     - r8 hold
     - e1 setup
     - e1 hold
     - e1 hold at slow
   * - ``out_valid``
     - 0.586
     - 0.345
     - 1.815
     - 1.987
     - 0.588
   * - ``out_data[0]``
     - 0.587
     - 0.351
     - 1.890
     - 1.959
     - 0.520
   * - ``out_data[1]``
     - 0.548
     - 0.362
     - 1.881
     - 1.961
     - 0.528
   * - ``out_data[2]``
     - 0.571
     - 0.355
     - 1.881
     - 1.961
     - 0.528
   * - ``out_data[3]``
     - 0.614
     - 0.329
     - 1.924
     - 1.936
     - 0.490
   * - ``out_data[4]``
     - 0.572
     - 0.343
     - 1.908
     - 1.941
     - 0.502
   * - ``out_data[5]``
     - 0.556
     - 0.347
     - 1.909
     - 1.940
     - 0.501
   * - ``out_data[6]``
     - 0.544
     - 0.363
     - 1.807
     - 1.994
     - 0.600
   * - ``out_data[7]``
     - 0.570
     - 0.350
     - 1.806
     - 1.989
     - 0.595
   * - ``out_data[8]``
     - 0.588
     - 0.330
     - 1.880
     - 1.941
     - 0.480
   * - ``out_data[9]``
     - 0.592
     - 0.327
     - 1.880
     - 1.939
     - 0.480
   * - ``out_data[10]``
     - 0.558
     - 0.338
     - 1.882
     - 1.939
     - 0.478
   * - ``out_data[11]``
     - 0.555
     - 0.339
     - 1.880
     - 1.940
     - 0.480
   * - ``out_data[12]``
     - 0.577
     - 0.334
     - 1.919
     - 1.930
     - 0.445
   * - ``out_data[13]``
     - 0.543
     - 0.352
     - 1.921
     - 1.929
     - 0.443
   * - ``out_data[14]``
     - 0.544
     - 0.353
     - 1.926
     - 1.928
     - 0.439
   * - ``out_data[15]``
     - 0.545
     - 0.353
     - 1.918
     - 1.931
     - 0.446

Every bit has at least 1.5 ns of setup at the slow corner and of hold at the fast corner with the duty allowance in.

Sign-off
--------

Run e1 is ``signoff run signoff/kolyma_efc_bus_phase.toml -j 6`` on the layout that ``make bus-phase`` built in 12 min 41 s from r8's final database, before the ``except`` list and the ECO's pending row were written. The clean-checkout run r9 (run record Release 1.2) built the same ``6_final.odb`` (sha256 ``c3054fbd3d66344e...``) and a filled GDS that ``strmcmp`` finds equal, and its sign-off gave the same figures in every item, so the figures of this record are r9's as well. ``[frozen]`` then passed in a run of its own with the ``except`` list that the first run's failure printed. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 4 (the inverter and three delay cells)
   * - ``cells_removed``
     - 133 (the chains)
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
   * - ``nets_rerouted``
     - 156

The ``clock_tree`` item passed without an ``except``, because the branch leaves the tree's cells, places and sinks as they were, so none is listed. Equivalence with the synthesized patched RTL, ``rtl``, gatesim, coverage (with ``bus_phase_tb``) and mutants passed, and DRC with the density deck and LVS were clean. In e1 the routing item failed on the ``tool:`` top-layer row, which the ECO's configuration now lists as release 1.1's does, and the record item had no row yet. r9 printed::

    SIGNOFF OPEN kolyma_efc_bus_phase (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Outcome
   * - ``make bus-phase-bench`` (``bus_phase_tb`` on the patched RTL)
     - ``BENCH PASS``, 16,105 rising ``out_clk`` edges and 4,648 bus words checked, with the high time of ``clk`` swept from 45% to 55%
   * - ``make bus-phase-bench-bad`` (the same bench on release 1.1's RTL)
     - ``BENCH FAIL: out_data changed 0.000 ns after a rising out_clk edge``, as it must
   * - ``make bus-phase-bad-master``
     - a buffer swapped for an inverter stops the flow's sizing step (``ODB-0046``, then ``eco: swapMaster refused sg13g2_inv_8 for bus_clock_out_clk``), and an ``sg13g2_buf_8`` given as the branch's inverter stops the ECO before routing
   * - locked testbench on the patched RTL and on the ECO's netlist
     - every run passed (sign-off bench and gatesim)
   * - ``checks/scan_shift`` on the ECO's netlist
     - chain of 4,789 flops for 4,789 scan flops with scan enable live
   * - ``checks/bist_netlist``, ``checks/reset_x`` on the ECO's netlist
     - all nine macros passed, ``bist_pass`` at 6,163 cycles; no control output unknown
   * - ``checks/view_ports`` on the ECO's views
     - the ``out_clk`` arcs are negative unate (``out_clk`` falls after ``clk`` rises and rises after it falls), within 10 ps of STA at every corner

Open and unchecked
------------------

- The routing top-layer row stays open as a fault of the tool, as in release 1.1.
- The plan's window assumed that the clock path above ``bus_clock_root`` cancels. It carries opposite edges, so it does not, and hold at the slow corner (0.439 ns) is the smallest bus slack. It is not a target of the release, and sign-off requires only that it be positive.
- ``eco/bus_phase.tcl`` traces the chains with a copy of the loop in ``flow/eco.tcl``, so that release 1.1's flow stays as it was.
