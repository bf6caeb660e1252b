Fill coupling on the worst paths
================================

The metal fill of Kolyma-EFC exists only in the GDS. ``flow/fill.py`` draws squares of 4.8 um (4.0 um on Metal5), 2.0 um and 1.0 um on Metal1 to Metal5, at least 0.5 um from any other metal of the same layer. Sign-off extracts the routed database, which holds no fill, so no slack of run r5 includes the fill's capacitance. This record bounds that capacitance on the worst paths of r5 and times those paths again with it. It read the database ``build/flow/results/ihp-sg13g2/kolyma_efc/base/6_final.odb``, the filled ``6_final_fill.gds`` beside it, and the parasitics and slacks of r5 (the read-only copy ``build/signoff/r5_full``).

Release 1.2
-----------

The ECO rebuilds the fill of release 1.1 with the same spacing, and ``make seal-fill`` finds the keep-out nets again on the ECO's extraction with the patched constraints. The output bus, which keeps over 1.8 ns now, is no longer among the 20 worst setup endpoints of a mode, so the keep-out covers other paths: 170 nets in ``func`` and 191 in ``mbist``, against 276 and 243 in release 1.1 (r9's ``make seal-fill`` of both layouts). The density deck passed on the new fill (sign-off drc, 3 of 3). ``make density-windows`` on the filled GDS of run r10 (release 1.2.1, the same layout) puts its lowest Metal3 window at 25.13%, in the same window from (800, 1600) to (1600, 2400) that held 25.16% in release 1.1 (run record Release 1.2.1). ``make fill-coupling`` on the ECO's layout (sign-off run e1, whose layout equals that of r9) gave::

    mode corner check before bound drawn one_sided (ns)
    func fast_1p32V_m40C hold 0.1448 0.1276 0.1448 0.0980
    func slow_1p08V_125C setup 0.3743 0.1143 0.3712 0.1143
    scan_shift fast_1p32V_m40C hold 0.1448 0.1275 0.1448 0.0980
    scan_shift slow_1p08V_125C setup 5.2783 5.0961 5.1204 5.0961
    mbist fast_1p32V_m40C hold 0.1448 0.1276 0.1448 0.0980
    mbist slow_1p08V_125C setup 0.3743 0.1143 0.3712 0.1143

No path has a negative bound. The drawn fill keeps 0.371 ns of setup and 0.145 ns of hold, and one-sided hold is 0.098 ns, against 0.101 ns in r8.

Release 1.1
-----------

Release 1.1 draws the metal fill 0.75, 1.0, 1.5 and 2.0 um from other metal on Metal2 to Metal5 (0.5 um on Metal1), the widest spacing found below whose 800 um windows still meet the density deck (Wider fill spacing). It also keeps fill away from the wires of the worst setup paths, 2.5 um on their own layer and 0.5 um on the layers above and below. ``make seal-fill`` finds those paths on the ECO's last extraction of the final database, one mode a session at the slow corner (``flow/fill_keepout.tcl``): the 20 worst setup endpoints of ``func`` and of ``mbist``, with the nets of their data paths and of both clock paths. ``make fill-coupling`` now times the 50 worst endpoints of each mode and check, in six sessions side by side.

Trial b1 has 0.374 ns of setup at the slow corner and 0.145 ns of hold at the fast corner on its database. It was filled three ways. With the wider spacing alone, the fill on the clock branch of ``bist_pass``, whose budget counts from the clock's source, took 0.251 ns of its setup, which is more than half::

    func slow_1p08V_125C setup 0.3743 0.0271 0.1232 0.0271
    func fast_1p32V_m40C hold 0.1448 0.1246 0.1307 0.0846

The first keep-out covered the 20 worst setup and hold paths of every mode and kept 2.5 um on the neighbouring layers as well. It brought the drawn setup loss to 3 ps, but it cleared 0.27 mm2 of Metal3, and the density deck failed one window::

    fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 2000.00) in kolyma_efc
    text: 'ratio_percent     : 23.958'

The hold paths lie in the datapath band, and fill costs them under 15 ps, so the keep-out now takes the setup paths alone, with 0.5 um on the neighbouring layers, which is enough to keep fill from over and under the wires. Metal3 then keeps 0.09 mm2 clear, and the window from (800, 1600) to (1600, 2400) holds 25.16% Metal3 (the lowest of every layer's 800 um windows at the deck's 400 um step, measured on the filled GDS in the way the deck measures it, which gives 23.958% on the failing file). With the drawn fill no setup path loses more than 3 ps::

    func slow_1p08V_125C setup 0.3743 0.1143 0.3712 0.1143
    func fast_1p32V_m40C hold 0.1448 0.1306 0.1427 0.1011

.. list-table:: Trial b1, 50 worst endpoints of each mode, fill taken as grounded (ns)
   :header-rows: 1

   * - Fill
     - Check
     - Before
     - Bound
     - Drawn
     - One-sided
   * - wider spacing
     - setup, slow, ``func`` and ``mbist``
     - 0.374
     - 0.027
     - 0.123
     - 0.027
   * - wider spacing
     - hold, fast, every mode
     - 0.145
     - 0.125
     - 0.131
     - 0.085
   * - wider spacing and setup keep-out
     - setup, slow, ``func`` and ``mbist``
     - 0.374
     - 0.114
     - 0.371
     - 0.114
   * - wider spacing and setup keep-out
     - hold, fast, every mode
     - 0.145
     - 0.131
     - 0.143
     - 0.101

``make fill-coupling`` in the checkout of run r8 (release 1.1), whose database and filled GDS are trial b1's, printed the same figures for every mode::

    func slow_1p08V_125C setup 0.3743 0.1143 0.3712 0.1143
    func fast_1p32V_m40C hold 0.1448 0.1306 0.1427 0.1011
    paths whose bound is negative: mode.corner endpoint before bound drawn one_sided (ns)

No path has a negative bound. The worst bound is ``bist_pass`` (0.114 ns), whose 229.5 fF would come from fill beside every segment of its launch clock, which the keep-out prevents.

While the keep-out was added, ``fill.py`` was found to end with status 0 and without a message at a fault, because klayout's interpreter treats ``sys.exit`` with a text so. The keep-out had cut pieces whose pattern origin fell off the 5 nm grid, the script stopped at that check, and the old filled GDS stayed in place. Both klayout scripts now print the fault and exit with 1, and ``fill.py`` moves such arrays onto the grid (55 in b1, by less than 5 nm).

Method
------

``flow/fill_coupling.tcl`` times one mode at one corner in each ``openroad`` process, setup at ``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``. It loads what sign-off loads: the same Liberty files (the SRAMs' fast view at -55 C), the database, the run's SPEF of that corner, and the mode's SDC with ``::clock_tree_built`` set, which brings the 5% derates. Clocks are propagated, recovery, removal and clock gating checks are on, and the SPEF is read a second time after the SDC, as in sign-off. Each process stops when its worst slack differs from the run's ``sta.tsv`` by more than 2 ps. Every one matched the figure of r5 to within 0.1 ps.

The 20 worst endpoints are taken with the nets of their paths, on the launch side (data path and launch clock) and the capture side (capture clock). ``out_clk`` is generated at its port, so an output bus path has no capture clock pins. For such a path the clock network ahead of the port, from ``clk`` through ``u_pad_out_clk``, is added to the capture side.

Each net's routed segments are read from the database. ``flow/fill_overlap.py`` measures on the filled GDS which length of each segment lies under fill of the next layer up, over fill of the next layer down, or both, and how much of its two sides sees fill of its own layer within 2.5 um, the widest space in the extraction rules. The added capacitance per um comes from the kit's extraction rules, ``IHP_rcx_patterns.rules``, as the difference between a minimum-width wire with grounded neighbours at the fill's space and the same wire alone over the substrate. At 0.5 um, with fill on both sides (fF/um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Nothing above or below
     - Fill above
     - Fill below
     - Fill above and below
   * - Metal1
     - 0.055
     - 0.063
     - 0.055
     - 0.063
   * - Metal2
     - 0.071
     - 0.078
     - 0.078
     - 0.096
   * - Metal3
     - 0.073
     - 0.080
     - 0.079
     - 0.099
   * - Metal4
     - 0.076
     - 0.083
     - 0.083
     - 0.102
   * - Metal5
     - 0.078
     - 0.081
     - 0.083
     - 0.090

By the same rules a minimum-width wire alone has 0.074 to 0.086 fF/um, so fill on both sides at 0.5 um about doubles it. Three figures are timed:

* bound: fill at the fill's space on both sides of every segment over its whole length, on every net of the path
* drawn: fill beside a segment only where the GDS has some within 2.5 um, counted as if at the fill's space, on every net of the path
* one-sided: the bound on the nets of one side only, the data path and launch clock for setup and the capture clock for hold

The one-sided figure is the worst case for fill that is uneven between the two clock branches, since fill on the capture clock helps setup and fill on the data path helps hold. Fill above and below is taken as measured in all three. The fill is taken as grounded in all three, and floating fill couples less.

The capacitance is added to a copy of the net's sign-off SPEF section, spread over its grounded nodes in proportion to what they hold, and in the file's own unit, so sign-off's scaling of 1.12 at slow and 0.88 at fast applies to it as to the rest of the extraction. Each path is timed with only its own nets raised, by reading a SPEF of the raised sections over the full one. The script fails when no path's slack moves, and it reads the original sections back at the end and fails unless the slack before returns exactly. A fresh ``openroad`` process that read the full SPEF with the raised sections spliced in gave the same -0.5976 ns on ``u_core.u_regs.window_cycles[2]`` (one-sided) as the script, so the timer uses the added capacitance.

Results
-------

``make fill-coupling FILL_SIGNOFF=build/signoff/r5_full`` took 22 min. The worst slack over the 20 paths, in ns, with the endpoint that sets it:

.. list-table:: ``func``
   :header-rows: 1

   * - Check
     - Before (sign-off r5)
     - Bound
     - Drawn
     - One-sided
   * - setup, slow
     - 0.166
     - -0.353 (``out_data[7]``)
     - -0.142 (``out_data[15]``)
     - -0.606 (``out_data[7]``)
   * - hold, fast
     - 0.060
     - 0.078
     - 0.064
     - -0.008 (``u_core.u_huffman_table.rank_first[7]``)

.. list-table:: ``scan_shift``
   :header-rows: 1

   * - Check
     - Before (sign-off r5)
     - Bound
     - Drawn
     - One-sided
   * - setup, slow
     - 5.374
     - 5.027 (``irq``)
     - 5.079
     - 5.027
   * - hold, fast
     - 0.060
     - 0.078
     - 0.064
     - -0.008

.. list-table:: ``mbist``
   :header-rows: 1

   * - Check
     - Before (sign-off r5)
     - Bound
     - Drawn
     - One-sided
   * - setup, slow
     - 0.166
     - -0.353
     - -0.142
     - -0.606
   * - hold, fast
     - 0.060
     - 0.078
     - 0.064
     - -0.008

``mbist`` has the same worst paths as ``func``. Hold paths gain from fill on their whole path, because the data path slows more than the capture clock. Setup loses up to 0.52 ns by the bound and 0.31 ns by the drawn fill, both more than half the 0.166 ns margin. The output bus leads. Its registers (``sg13g2_sdfrbpq_1``) drive the long nets ``core_out_data[*]`` to the delay chains, which gain 61 fF (``[15]``, 708 um) and 86 fF (``[7]``, 1083 um) by the bound. Next comes ``u_core.u_regs.window_cycles[2]``, a path through hold delay cells whose launch and capture clocks part near the root of the tree:

.. code-block:: text

    endpoint                                      before  bound    drawn   one_sided  fF: bound drawn one_sided
    u_core.u_regs.window_cycles[2]$_DFFE_PN0P_/D  0.1657  -0.2113  0.1214  -0.5976        1008.2 546.0 484.1
    out_data[15]                                  0.2568  -0.2203 -0.1418  -0.4729         955.1 612.4 525.7
    out_data[7]                                   0.3099  -0.3533  0.0509  -0.6059        1030.8 546.6 601.3

Wider fill spacing
------------------

Spacing only changes the fill beside a wire. Fill above and below follows the density of the next layers. Candidates were drawn into scratch files under ``build/fill_coupling_scratch`` by copies of ``fill.py`` with other spacings (Metal1 kept at 0.5 um) on ``6_final_seal.gds``, with the keep-out read from the rows as ``make seal-fill`` does. The copy with the spacing unchanged gave every layer's fill area within 0.1% of ``6_final_fill.gds``. Timing is ``func``, which equals ``mbist``. Window densities are the lowest 800 um window found around the datapath band, where the deck reports its lowest windows.

.. list-table::
   :header-rows: 1

   * - Spacing, Metal2 / 3 / 4 / 5 (um)
     - Setup bound (ns)
     - Setup drawn (ns)
     - Setup one-sided (ns)
     - Hold one-sided (ns)
     - Lowest window, Metal2 / 3 / 4 / 5 (%)
     - Density deck
   * - 0.5 / 0.5 / 0.5 / 0.5 (r5)
     - -0.353
     - -0.142
     - -0.606
     - -0.008
     - 31.8 / 31.3 / 40.8 / 45.4
     - clean (r5)
   * - 1.0 / 2.5 / 2.5 / 2.5
     - 0.046
     - 0.070
     - not run
     - not run
     - 24.2 / 19.1 / 20.8 / 25.9
     - not run
   * - 1.5 / 2.5 / 2.5 / 2.5
     - 0.092
     - 0.103
     - 0.053
     - 0.054
     - 19.1 / 19.1 / 20.8 / 25.9
     - M2Fil.h, M3Fil.h, M4Fil.h (2, 5 and 3 windows)
   * - 0.75 / 1.0 / 1.5 / 2.0
     - -0.067
     - -0.013
     - -0.156
     - 0.036
     - 27.3 / 25.4 / 27.0 / 29.5
     - clean

The setup bound stays above 0.083 ns, half the margin, only at 1.5 um on Metal2 and 2.5 um on Metal3 to Metal5, and there the deck's windows fail (MFil.h asks 25% in every 800 um window)::

    M2Fil.h  window (800,1600) - (1600,2400)  ratio_percent 19.140
    M3Fil.h  window (800,1600) - (1600,2400)  ratio_percent 19.125
    M4Fil.h  window (400,1600) - (1200,2400)  ratio_percent 20.760

That candidate has global densities of 35.05% on Metal2 (35% asked) and 47.0% to 47.3% on Metal3 to Metal5. The Metal2 window is already under 25% at 1.0 um. The widest spacing found whose windows hold is 0.75 um on Metal2, 1.0 um on Metal3, 1.5 um on Metal4 and 2.0 um on Metal5. The deck passes it (Metal2 38.6%, Metal3 51.6%, Metal4 50.1%, Metal5 48.6%), and it brings the one-sided hold loss under half its margin (0.024 ns of 0.060 ns), but it leaves the setup bound at -0.067 ns, 0.23 ns below the slack before.

No spacing alone meets both, so the proposal is two steps, and ``fill.py`` is left as it is until the first is done. First, the output bus registers, which drive 0.7 to 1.1 mm of wire with ``sg13g2_sdfrbpq_1``, get a buffer after each register or are placed beside their pads, as *First sign-off of the layout* proposes for the bus. Second, the fill moves to 0.75 / 1.0 / 1.5 / 2.0 um on Metal2 to Metal5, and this script times the result again. Whether the two steps together bring the loss under half the margin has not been timed. The setup loss at ``window_cycles`` would remain, because its launch and capture clocks part near the root of the tree (3.6 and 3.3 ns of latency), so the fill on the two branches cancels only in part.

On the release layout
---------------------

The same target on run r7, the release layout, with ``FILL_SIGNOFF``, ``FILL_DB`` and ``FILL_GDS`` at that run's sign-off folder, database and filled GDS, gave nearly the same figures. Every slack before matched sign-off's::

    mode corner check before bound drawn one_sided (ns)
    func fast_1p32V_m40C hold 0.0599 0.0770 0.0637 -0.0083
    func slow_1p08V_125C setup 0.1661 -0.3639 -0.1417 -0.6165
    scan_shift fast_1p32V_m40C hold 0.0599 0.0770 0.0637 -0.0083
    scan_shift slow_1p08V_125C setup 5.3741 5.0269 5.0792 5.0269
    mbist fast_1p32V_m40C hold 0.0599 0.0770 0.0637 -0.0083
    mbist slow_1p08V_125C setup 0.1661 -0.3639 -0.1417 -0.6165

The fill therefore stays as it is in the release, and the estimate stands in ``signoff/pending`` as an open item.

A buffer on the scan branch (c3)
--------------------------------

Some output registers also drive the scan input of the next flop of the chain, up to 750 um away (``out_data[7]`` drives ``pending_first[4]`` of the Huffman table at x = 1206 um from x = 1952 um). A trial round one put an ``sg13g2_buf_2`` beside each of the 14 registers with such a branch, on r7's routed database (variant c3, from a change to ``eco_prepare.tcl`` that was not kept). The bus timing then gave ``out_data[7]`` 0.886 ns of setup where r7 had 0.028 ns before the chains were sized, and sign-off's timing checks on c3 passed with setup +0.157 ns and hold +0.060 ns. ``make fill-coupling`` on ``func`` of c3::

    func fast_1p32V_m40C hold 0.0601 0.0773 0.0644 -0.0081
    func slow_1p08V_125C setup 0.1566 -0.3183 -0.2718 -0.5995

The buffer helped the bits whose long net was the scan branch (``out_data[7]`` drawn +0.039 to +0.209 ns, bound -0.364 to +0.144 ns), but not ``out_data[15]``, whose 713 um net runs from the register to its own delay chain. The chain sizing also moved that bit's setup from 0.257 to 0.157 ns, so the worst drawn figure fell to -0.272 ns. The change was not kept. A buffer at the register on the chain's own net, for the bits whose chain lies far from it, remains to be tried.

What the estimate leaves out
----------------------------

* Fill is not beside every wire. Where routing is dense a neighbour wire stands closer than 0.5 um and no fill fits, which the bound ignores. The drawn figure counts fill up to 2.5 um away as if at the fill's space, and through other wires.
* Floating fill, which couples less than the grounded fill taken here.
* The fill's own shape: squares of 1 to 4.8 um with 0.42 um gaps, where the rules' neighbour is a continuous minimum-width line. Wider wires (clock nets) get minimum-width rates.
* Fill two or more layers away, and fill on Metal1 and Activ under Metal1 wires.
* Differences in sign-off's own extraction, which grounds couplings under 0.1 fF and scales all capacitance by corner. The figures add to its result and do not extract the filled layout.
* Every net off the 20 paths, including endpoints beyond the 20th and the slew of nets that drive only side inputs. An endpoint beyond the 20th had at least the 20th's slack before.
* The typical corner, setup at fast and hold at slow.

Running it
----------

``make fill-coupling`` runs the six processes in turn with the base variant's database and fill and ``build/signoff/kolyma_efc``. The inputs are make variables: ``FILL_SIGNOFF``, ``FILL_DB``, ``FILL_GDS``, ``FILL_SPACE`` (per layer, in um), ``FILL_REACH``, ``FILL_ENDPOINTS``, ``FILL_SPEF`` and ``FILL_MODES``. Each writes ``MODE.CORNER.txt`` (every endpoint with its slacks and added capacitance) and ``MODE.CORNER.nets`` (every net and layer with its lengths) under ``FILL_OUT``. A candidate spacing is timed with its scratch fill, for example::

    make fill-coupling FILL_SIGNOFF=build/signoff/r5_full FILL_GDS=build/fill_coupling_scratch/fill_B.gds \
        FILL_SPACE="Metal1 0.5 Metal2 1.5 Metal3 2.5 Metal4 2.5 Metal5 2.5" FILL_OUT=build/fill_coupling_scratch/cand_B

``make fill-coupling-bad`` times ``func`` at slow with the typical corner's SPEF, which must fail the match with sign-off::

    FAIL fill-coupling: func.slow_1p08V_125C setup slack before fill is 0.2644 ns, and sign-off read 0.1657 ns in .../r5_full/timing/func/slow_1p08V_125C/sta.tsv
    fill-coupling: the typical parasitics failed the match, as they must

The default sign-off folder, ``build/signoff/kolyma_efc``, held the same run's figures and gave the same ``func`` tables. The density deck was run alone with ``run_drc.py --density_only --density_thr=2`` (19 min and 18 min) on the two last candidates. Not run: the main and extra-rules decks on the scratch fills, the deck on the 1.0 / 2.5 um candidate, and its one-sided figures. ``scan_shift`` and ``mbist`` were timed for the 1.5 / 2.5 um candidate only (``mbist`` equal to ``func``, ``scan_shift`` setup 5.248 ns). The lowest windows in the table come from a measurement of six windows in the datapath band, which matched the deck's three failing windows of the 1.5 / 2.5 um candidate to 0.1 point.
