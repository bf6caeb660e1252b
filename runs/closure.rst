Closure: the clean-checkout run
===============================

Run r5 (``second_pass.rst``) ended in SIGNOFF OPEN with two register outputs over their load limit and the routing top layer listed as a fault of the tool. This record covers the changes after it and the run that decides the release: one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``4b4a8ab``, with ``build/`` linked to a new, empty folder under ``/var/cache`` (run r7). It rebuilt every stage from synthesis to the views, the three ECO rounds included, ran the whole sign-off and the project's own scripts, and recorded its figures in ``runs/signoff.csv``.

Load limit
----------

The two misses of r5 were bank read-data registers, ``sg13g2_sdfrbpq_1`` with a 300 fF limit, driving long read-bus nets::

    u_core.u_bank1.g_macro[2].read_word[20]$_DFF_PN0_/Q  300.000000  337.225433  -37.225430 (VIOLATED)
    u_core.u_bank1.g_macro[2].read_word[4]$_DFF_PN0_/Q   300.000000  312.120209  -12.120188 (VIOLATED)

The first ECO round sizes drivers on an extraction of the flow's routed database, before its own rerouting. The nets that it and the bus round then routed again added coupling to their neighbours, and the nominal wire capacitance of ``bank1_rdata[84]`` rose by a fifth, from 243 fF in the round's extraction to 291 fF in sign-off's. Two changes address that cause:

- ``eco_loads.tcl`` is a third round. It extracts the routed result of the first two, takes one size up every driver still over its slew or load limit, routes the changed nets, and a second run on a new extraction reports what is left.
- Drivers whose Liberty limit is 300 fF (42 masters, most of them ``_1`` sizes) are held to 270 fF in every round. Only those masters get the margin, because ``set_max_capacitance 0.27`` on the whole design (r6) overrode the larger limits of the other cells and bound 589 drivers.

On r5's routed database (variant c1) the first round took 53 drivers one size up where r5 took 31, the third round found no pin over its limit and 4 within the margin, took those 4 up and routed 23 nets, and the report after it found none::

    eco: 0 pins over their slew or load limit, 4 more within the margin
    eco: round 0 took 4 drivers one size up
    eco: 23 nets to route again
    eco: 0 pins over their slew or load limit, 0 more within the margin

Sign-off's electrical check on c1 (``--only slack,electrical,clocks,antenna,corners``) found no slew, load or fanout miss at any corner in any mode, and only the stale pending row failed. The row is gone from ``signoff/pending``.

Fill in the keep-out
--------------------

The seal-fill step gave ``fill.py`` the keep-out from the settings, (370, 370) to (720, 720). The core's corner lies on the site grid at (370.08, 370.44), so on r5 516 metal fill squares and 27 GatPoly shapes reached up to 0.23 um into the keep-out along its north edge. Sign-off does not see it and the floorplan check reads the database, which holds no fill. The step now reads the corner from the DEF's rows, and ``checks/keepout_gds`` holds the filled GDS to the keep-out: it fails on r5's GDS and on its bad case, and passes on c1's.

Misses by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - r5
     - r7
   * - setup or hold
     - none
     - none
   * - slew, load, fanout
     - 2 loads at slow, 1 at typical
     - none at any corner in any mode
   * - DRC main and density decks
     - none
     - none
   * - LVS
     - none
     - none (25 of 25)
   * - routing top layer (``tool:``)
     - pending
     - pending, the only open item
   * - own scripts
     - pass, with fill 0.23 um inside the keep-out, which no script read
     - every script passes, the GDS keep-out check among them


The run
-------

From the fresh clone, ``make signoff SIGNOFF_FLAGS=--record`` took 2 hours 8 minutes and exited 0. Every stage was rebuilt, and the results equal those of the trial on r5's database: ``5_3_fillcell.odb`` and ``6_final.odb`` have the same SHA-256 as variant c1's, and ``strmcmp`` finds the two filled GDS files equal (they differ only in the dates of their headers). The sign-off's last lines::

    OPEN  routing      5 of 6 items passed, 694 s
            fail top_layer: 50 nets above Metal5: bist_pass on TopMetal2 at 1944.000 105.000 um, clk on TopMetal2 at 1304.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 2617 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          25 of 25 items passed, 3388 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kolyma_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and the project's own scripts after it::

    PASS scan_shift: chain of 4789 flops, a walking one and 4821 random bits came out of scan_out unchanged after exactly 4789 shifts at 40 ns (68 s)
    PASS reset_x: no control output unknown from the last reset cycle to 3000 cycles after rst_n rose, on the RTL and the final netlist (21 s)
    PASS bist_netlist: all 9 macros passed, bist_pass rose 6163 cycles after rst_n and stayed high (65 s)
    PASS current_density: 1253780 segments on 2 nets within 70% of the limits at 1.25 times the peak of 49.27 mW (67 s)
    PASS tm2_spacing: no TopMetal2 closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um (5 s)
    PASS keepout_gds: nothing below TopMetal1 in the 350 um keep-out at (370.080, 370.440) (5 s)
    floorplan check: 7 passed, 0 failed
    the floorplan check failed the bad case in every group, as it must

The routing row stays in ``signoff/pending`` as a fault of the tool. The check counts each top-level port, and on a padded chip the 50 signal ports are the kit's bond pads on TopMetal2. The floorplan check's routing group reads the final database in ``make signoff`` and found 425,174 signal wire segments, all on Metal1 to Metal5. Its bad case, a signal wire on TopMetal1, fails it.

With ``--record`` the tool wrote the figures and did not compare them (the record row is N/A). They lie within 2% of r5's recorded figures: setup 0.166149 ns against 0.165687, hold 0.059865 against 0.060281, cell area 605,645 against 605,625 um2, power 49.270 against 49.271 mW, wire 2.28267 against 2.28302 m. The release run compares them.

Margins
-------

.. list-table:: Worst slack (ns), r5 and r7
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - 0.166 / 0.166
     - 2.291 / 2.301
     - 3.376 / 3.381
     - 0.303 / 0.303
     - 0.170 / 0.170
     - 0.060 / 0.060
   * - ``mbist``
     - 0.166 / 0.166
     - 2.291 / 2.301
     - 3.376 / 3.381
     - 0.303 / 0.303
     - 0.170 / 0.170
     - 0.060 / 0.060
   * - ``scan_shift``
     - 5.374 / 5.374
     - 7.240 / 7.240
     - 8.107 / 8.107
     - 0.303 / 0.303
     - 0.170 / 0.170
     - 0.060 / 0.060

No figure moved by more than 10 ps. The port registers stay within 0.474 ns of the mean clock arrival (0.473 ns in r5, limit 0.5), and the clock slew is 68 ps. ``runs/margins.rst`` lists the ten worst setup endpoints at the slow corner and the ten worst hold endpoints at the fast corner of each mode, each with its start point and what limits it. In short, setup in ``func`` and ``mbist`` is held by a chain of ten hold buffers between two registers of ``efc_regs`` that no mode needs (about 7.1 ns of the path) and by the output bus, whose setup and hold budgets the ECO balances with delay cells. Hold is held everywhere by short paths sitting just above the ECO's 0.05 ns hold margin. Taking out the surplus hold buffers, or raising the ECO's hold margin to 0.1 ns, would buy more. Neither was done, since the closure was not to move the margins.

Fast corner scaling
-------------------

After r7 the views' fast SPEF was found to total 284.6 pF, where sign-off times the fast corner with 318.7 pF (0.88 of the nominal 362.2 pF). ``write_corner_spefs`` scaled each corner by its ratio to the corner before, but ``adjust_rc`` scales the extracted values and not the last adjusted ones, so every fast SPEF that the flow wrote carried 0.786 of the extraction. The slow and typical files were right. Each corner now takes its own factor (commit ``14545c0``), and a new extraction of r7 gives 362.172, 405.633 and 318.711 pF.

In r7 this touched the ECO's judgement at the fast corner: hold repair, the fast bus timing that sizes the output chains, and loads at the fast corner, all on wires 11% too light. For hold that errs on the safe side, since lighter wires make data arrive earlier. Sign-off extracts on its own and found no miss. With the fix, the ECO rounds on the same routed database (variant c2) read the worst hold at the fast corner as 0.063 ns where r7's first round had read 0.058 ns, made the same changes, and wrote the same ``6_final.odb``, byte for byte. ``strmcmp`` finds the filled GDS equal to r7's, so the present scripts build the release layout.

Fill coupling
-------------

Sign-off times the database, which holds no fill. ``make fill-coupling`` (``fill_coupling.rst``) adds the capacitance of grounded fill, from the kit's extraction rules, to every net of the 20 worst paths of each mode and times them again. On r7 it gives setup at the slow corner of -0.142 ns in ``func`` and ``mbist`` where the GDS has fill within 2.5 um of a wire, and -0.364 ns with fill beside every segment, against +0.166 ns. Hold at the fast corner gains on whole paths (+0.064 ns) and loses 0.068 ns when fill sits on the capture clock alone. Both take more than half of a margin. The loss is on the output registers (``sg13g2_sdfrbpq_1``), which drive 0.7 to 1.1 mm of wire, to their delay chains or to the scan input of the next flop, and on ``window_cycles``, whose clock branches part near the root.

Three wider spacings were drawn into scratch copies. 1.5 um on Metal2 and 2.5 um above keeps the setup bound at +0.092 ns, but the density deck then fails three 800 um windows (19.1% on Metal2 and Metal3, 20.8% on Metal4, against 25%). 0.75, 1.0, 1.5 and 2.0 um on Metal2 to Metal5 keeps the deck clean and brings the hold loss under half, but leaves the setup bound at -0.067 ns. No spacing alone keeps both margins. A trial (c3) then put a buffer on the scan branch of the 14 output registers that drive a far scan input. It helped those bits (``out_data[7]`` drawn +0.039 to +0.209 ns) but not ``out_data[15]``, whose 713 um net runs from its register to its own delay chain, and the worst drawn figure fell to -0.272 ns, so it was not kept. The fill is unchanged, and the item stands in ``signoff/pending`` with its figures. A buffer at each register whose chain lies far from it, then the clean spacing, is the fix proposed, and it has not been made or timed. The estimate is a bound: floating fill couples less, and only about 45% of the path wires' sides have fill within 2.5 um at all.

The extra DRC rules
-------------------

The whole runs leave the kit's extra rules out (``extra_rules = false``), as a release run does over 10,000 cells. They were run on their own through sign-off's drc check, from a copy of the configuration with ``extra_rules = true`` and ``patience = 24`` (``build/signoff/kolyma_efc_extra.toml``), which ``make drc-extra`` now writes and runs::

    signoff run build/signoff/kolyma_efc_extra.toml --only drc -D variant=c1 -j 3 --out build/signoff/drc_extra_c1

Variant c1 is the release layout: its ``6_final.odb`` equals r7's and ``strmcmp`` finds the filled GDS equal. The run started at 03:42 beside the clean-checkout run and finished after 4 hours 16 minutes::

    PASS  drc          3 of 3 items passed, 15361 s
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every group finished with no marker: the main and density decks, the back-end and fill group (``extra5``, after 80 minutes), the four latch-up groups (``extra1`` to ``extra4``), the last of which holds ``LU.c`` and ``LU.c1`` and took 230 minutes, and the front-end group (``extra0``), which took 247 minutes. The 958 ``Pad.fR`` markers lie inside the bond pads and their I/O cells, which sign-off notes and does not count. An earlier run on r5's layout (``drc_extra_r5``) was stopped after 155 minutes, with the front-end and ``LU.c`` groups unfinished, to free cores for the release run. With this run every rule of the kit's decks has been judged on the release layout, the extra rules in a run of their own.

Stage times
-----------

At 8 threads, with the extra DRC rules running beside it: synthesis and floorplan under a minute, global placement with stitching 3:00, resizing 0:52, detailed placement 1:02, clock tree 2:11, global route 7:16, detailed route 25:03, fillers 0:08, ECO 20 minutes (extraction 0:15, first round 5:24, bus timing 0:34, chains and antennas 8:30, extraction and load round 4:54, report 0:33), final report 1:37, GDS 0:14, seal ring, fill and views about 9 minutes, sign-off 56 minutes (drc 44, lvs 56, in parallel), own scripts 4 minutes.

What was not run
----------------

- The record check of r7 itself (``--record`` writes instead of comparing); the release run compares.
- Timing with the fill (see above for the estimate).
- A sign-off run on variant c2, whose database is r7's byte for byte.
- The own scripts' new bounds (BIST rise within 6,200 cycles, no flop without a scan input) came after r7. They were run again on r7's netlist and pass (``runs/test.rst``).
- Capture cycles and timing-annotated netlist simulation (``runs/test.rst``).
