Hand-off views against the pin table
====================================

Kolyma-EFC is handed to chip integration as a set of views that ``make views`` writes under ``build/flow/views``: the sealed and filled GDS, an abstract LEF, a Liberty timing model and a SPEF for each of the slow, typical and fast corners, the netlist with its antenna diodes, and the SDC of each mode. ``checks/view_ports`` opens every view in a tool session of its own and compares its ports with the pin table of *Kolyma-EFC interface* (Pins). It also times the forwarded clock ``out_clk`` in each Liberty model and compares it with STA on the design at the same corner. This record gives the result on the views of the release layout of run r7 (one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``4b4a8ab``), rebuilt once the models carried an arc from ``clk`` to ``out_clk``, with the earlier build of the same layout as the column before.

Release 1.1
-----------

``make signoff`` of run r8 (release 1.1, commit ``9938a25``) built the views on r8's layout and ran ``make check-views``, which passed. In each corner's session ``flow/views.tcl`` printed STA's clock-to-``out_clk`` delay, which the arcs of the model take::

    views: slow clk rise to out_clk rise 6.3140 ns at 5.00 pF (STA)
    views: slow clk fall to out_clk fall 6.7952 ns at 5.00 pF (STA)
    views: typ clk rise to out_clk rise 3.9505 ns at 5.00 pF (STA)
    views: typ clk fall to out_clk fall 4.0702 ns at 5.00 pF (STA)
    views: fast clk rise to out_clk rise 2.7656 ns at 5.00 pF (STA)
    views: fast clk fall to out_clk fall 2.7051 ns at 5.00 pF (STA)
    PASS view_ports: 13 views opened, every port as in the pin table (21 ports, 50 bits) and no reader message, and the forwarded clock's arcs of 3 Liberty views within 10 ps of STA at their corners (75 s)

The arcs are 0.36 ns (fast) to 0.75 ns (slow) longer than on r7, since ``out_clk`` now leaves the tree at the bus registers' latency. ``make check-views-bad`` in the r8 checkout failed all eight bad views, each for its own fault. The sections below give the runs on r7's layout.

Views
-----

The views were built by ``make views`` at commit ``1926992`` on variant ``base``, whose ``6_final.odb`` is r7's file byte for byte (sha256 ``f0e3e823bc90444ecc148df7f085bd9d7759038fba06e67fa5efa97ff6ed01cb``, the same as the copy in the sign-off's ``layout`` folder). The GDS is a copy of its ``6_final_fill.gds``, which is r7's GDS. The earlier build took the GDS of variant c2 (``e76daa50a3a7ac0d``), whose layout ``strmcmp`` finds equal to r7's. The netlist is written in the typical session of ``flow/views.tcl`` without fillers, I/O fillers, corner cells and bond pads, so it keeps the 1,041 antenna diodes that ``6_final.v`` leaves out. The three SPEF files come from one extraction with the kit's rules in ``flow/extract.tcl``, each scaled from the extracted values by the factor of its corner, and each Liberty model is timed on the SPEF of its corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256 (first 16 digits)
   * - GDS
     - ``kolyma_efc.gds``
     - ``739f0b9e58eaf684``
   * - LEF
     - ``kolyma_efc.lef``
     - ``4d42cf2de5ae9318``
   * - Liberty, slow
     - ``kolyma_efc_slow.lib``
     - ``45ba3170dd33c03c``
   * - Liberty, typical
     - ``kolyma_efc_typ.lib``
     - ``7541145cacef028e``
   * - Liberty, fast
     - ``kolyma_efc_fast.lib``
     - ``cf36ef7bdcda2bd7``
   * - netlist, with antenna diodes
     - ``kolyma_efc.v``
     - ``3ae2f35ebcca8997``
   * - SPEF, slow
     - ``kolyma_efc_slow.spef``
     - ``693c638a6447bfdd``
   * - SPEF, typical
     - ``kolyma_efc_typ.spef``
     - ``e8c28de1c2baebc4``
   * - SPEF, fast
     - ``kolyma_efc_fast.spef``
     - ``020969f02c11d82a``
   * - SDC, ``func``, ``scan_shift``, ``mbist``
     - ``sdc/func.sdc``, ``sdc/scan_shift.sdc``, ``sdc/mbist.sdc``
     - ``7b59d6ebb488dfcb``, ``5f1fd99d4ab0ab4d``, ``4ff10c1b89ab39c8``
   * - SDC written by OpenROAD (``func``, typical corner)
     - ``kolyma_efc.sdc``
     - ``53367f2ee75bade6``

The full digests are in the log of the check, ``build/checks/view_ports/view_ports.log``. The LEF, the netlist and the SDC files are those of the earlier build, byte for byte, since the typical session writes them before it changes the clocks. A second ``make views`` gave the same three Liberty models byte for byte. The SPEF files differ in their ``*DATE`` line from build to build, and their capacitance totals are those of the table in SPEF and netlist.

What is compared
----------------

The check reads the pin table, the modes and the supply pad counts from *Kolyma-EFC interface*: 21 ports of 50 bits, the modes ``func``, ``scan_shift`` and ``mbist``, and 5 ``VDD``, 5 ``VSS``, 7 ``IOVDD`` and 7 ``IOVSS`` pads. A port must have the name, direction and bus range of the table. A port outside the table is a fault unless it is one of the four supplies. Any warning or error of the reader is a fault too, because a view that its reader takes only in part is not a clean hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - Tool
     - Compared
   * - GDS
     - KLayout, batch
     - one top cell ``kolyma_efc``, the labels in it on a pin label layer of the kit's map, their names and bus bits, the side of each signal pin, and the number of labels of each supply
   * - LEF
     - OpenROAD ``read_lef`` after the kit's technology LEF
     - macro class ``BLOCK``, pin names, bus bits, directions, ``USE POWER`` or ``GROUND`` of the supplies and their pin count, the side of each signal pin
   * - Liberty, each corner
     - OpenSTA ``read_liberty``
     - cell ``kolyma_efc``, port names, directions and bus ranges
   * - netlist
     - Yosys ``read_verilog``
     - module ``kolyma_efc``, port names, directions and bus ranges
   * - SPEF, each corner
     - OpenSTA ``read_spef`` with the netlist view and the kit's typical Liberty
     - ``*DESIGN``, the ports of ``*PORTS`` and their directions, and every net and pin found in the netlist
   * - SDC, each mode and the written one
     - OpenSTA ``read_sdc`` with the netlist view and the kit's typical Liberty
     - no warning or error (so no unmatched object), and at least one clock
   * - forwarded clock arcs, each corner
     - OpenROAD on ``6_final.odb`` with the view's SPEF and the corner's Liberty, then OpenSTA on the model alone, both under ``sdc/func.sdc``
     - every edge of every clock to each output port that carries a generated clock, rise and fall, the model against STA within 10 ps, no transition in one and not the other, and the ports that this clock captures related to its master alone

The forwarded clock arcs are compared as ``flow/views.tcl`` writes them. Each session deletes the generated clocks that sit on output ports, so that the master reaches the port as a clock path, and unsets the derates, which ``write_timing_model`` sets aside as well. The figures are taken at the load of the SDC (5 pF) with propagated clocks. The model is read in a top of its own ports, so that the mode's SDC applies to it unchanged. The check finds the forwarded clock from the SDC and uses no cell or net name of the layout.

Result on r7
------------

``make check-views`` on the rebuilt views passed in 80 s. Every port of every view matches the pin table, no reader gives a message, and the arcs of ``out_clk`` in each model are STA's clock-to-``out_clk`` delay within 0.005 ps. The last line::

    PASS view_ports: 13 views opened, every port as in the pin table (21 ports, 50 bits) and no reader message, and the forwarded clock's arcs of 3 Liberty views within 10 ps of STA at their corners (80 s)

.. list-table::
   :header-rows: 1

   * - View
     - Earlier build
     - Rebuilt views
   * - GDS
     - pass: top cell ``kolyma_efc``, 74 labels on ``TopMetal2/PIN`` (50 signal, 24 supply), every signal on its side
     - pass, the same
   * - LEF
     - pass: ``BLOCK`` of 2365 x 4021 um, 74 pin shapes, supplies ``USE POWER`` and ``GROUND`` with 5, 5, 7 and 7 pins
     - pass, the same
   * - Liberty, slow, typical and fast
     - ports pass (25, the four supplies among them as plain input pins), fail on 2 Warning 1212 each (lines 133 and 153)
     - pass: 25 ports, no message
   * - forwarded clock arcs
     - not compared (the reader drops both arcs of ``out_clk``)
     - pass: two arcs from ``clk`` in each model, within 0.005 ps of STA, 17 ports captured by ``out_clk`` and each related to ``clk``
   * - netlist
     - pass: 21 ports
     - pass, the same
   * - SPEF
     - three files, each pass: 50 ports in ``*PORTS``, no message, 656 drivers unannotated and none partly
     - pass, the same
   * - SDC ``func``, ``scan_shift``, ``mbist``, ``kolyma_efc.sdc``
     - pass: read without a message, clocks ``clk``, ``out_clk``, ``sen_clk`` and ``spi_sck``
     - pass, the same

Forwarded clock
~~~~~~~~~~~~~~~

``out_clk`` is ``clk`` brought through the clock tree and an ``sg13g2_IOPadOut16mA`` pad to the board, and ``constraints/common.sdc`` defines it there as a generated clock (``-divide_by 1``) that captures ``out_data`` and ``out_valid``. ``write_timing_model`` relates the arcs of an output to the clock that reaches it, which at ``out_clk`` is ``out_clk`` itself, so the earlier models had two timing groups of ``out_clk`` related to their own pin, and a reader dropped both (the folder of the file left out)::

    Warning 1212: kolyma_efc_slow.lib line 133, timing group from output port.
    Warning 1212: kolyma_efc_slow.lib line 153, timing group from output port.

The negative delay has another cause, and the generated clock takes no part in it. With the generated clock deleted, the model holds the same values with ``related_pin : "clk"``. ``write_timing_model`` writes a rise and a fall table for every clock edge that reaches an output, whether or not a path gives that transition, and reads the delay of a missing transition from a value that it never set. The clock tree and the pad are positive unate (the pad's arc is ``positive_unate``), so the rise of ``clk`` gives only a rise of ``out_clk``, and its fall only a fall. The rise table of the ``falling_edge`` group therefore belongs to no path. Its delay is the unset value (0 in this run) less the 5 ns of ``clk``'s fall edge, plus the change of the pad's delay from the port's own load to each load of the table, which gives -4.85 ns at 1 pF at the typical corner.

The fall table of the ``rising_edge`` group is wrong in the same way, with a positive value. There the unset value is the fall delay of ``irq``, the output before ``out_clk`` in the port list, and the table repeats that of ``irq`` within 1.4 ps at every load in all three corners. Neither the source latency of the generated clock nor an output delay is folded in, because the tool sets the port delays aside before it times, and the rise table of the ``rising_edge`` group and the fall table of the ``falling_edge`` group match STA. No setting of ``write_timing_model`` writes only the transitions that a path gives.

``flow/views.tcl`` now deletes a generated clock that sits on an output port, after the typical session has written the LEF, netlist and SDC, and before ``write_timing_model``. It then times every clock edge to that port without derates at the SDC's load, prints the figures, writes the model, and drops the tables of each transition that STA has no path for from that port's timing groups. The delays that stay are the tool's own, unchanged. The session fails if a table to drop is not found, or if the model keeps another number of transitions than STA times. The log of each corner gives::

    views: typ clk rise to out_clk rise 3.4370 ns at 5.00 pF (STA)
    views: typ clk fall to out_clk fall 3.5576 ns at 5.00 pF (STA)
    views: typ out_clk rising_edge from clk, cell_fall and fall_transition dropped, no path
    views: typ out_clk falling_edge from clk, cell_rise and rise_transition dropped, no path

Each model now has a ``rising_edge`` arc from ``clk`` with a rise alone and a ``falling_edge`` arc from ``clk`` with a fall alone. The arcs of ``out_data`` and ``out_valid`` are related to ``clk`` as before, and apart from ``out_clk`` the models hold the groups and values that the earlier script writes. For the tables below, the earlier models were written again by that script on the same database and SPEF, and their tables read at 5 pF.

.. list-table:: ``out_clk`` after ``clk`` at 5 pF, earlier models (related to ``out_clk``)
   :header-rows: 1

   * - Corner
     - rise after rise (ns)
     - fall after rise (ns)
     - rise after fall (ns)
     - fall after fall (ns)
   * - slow
     - 5.5638
     - 7.1768, no path
     - -3.9778, no path
     - 6.0500
   * - typical
     - 3.4370
     - 4.2448, no path
     - -4.3248, no path
     - 3.5576
   * - fast
     - 2.4012
     - 2.8379, no path
     - -4.5142, no path
     - 2.3406

.. list-table:: ``out_clk`` after ``clk`` at 5 pF, rebuilt models against STA
   :header-rows: 1

   * - Corner
     - STA, rise after rise (ns)
     - Liberty, rise after rise (ns)
     - STA, fall after fall (ns)
     - Liberty, fall after fall (ns)
     - Largest difference (ps)
   * - slow
     - 5.5638
     - 5.5638
     - 6.0500
     - 6.0500
     - 0.0044
   * - typical
     - 3.4370
     - 3.4370
     - 3.5576
     - 3.5576
     - 0.0009
   * - fast
     - 2.4012
     - 2.4012
     - 2.3406
     - 2.3406
     - 0.0004

The differences are those of the five decimals of the Liberty tables. The check's log gives, for the typical corner::

    kolyma_efc_typ: out_clk rise after clk rise model 3.4370 ns, STA 3.4370 ns, 0.0 ps apart at 5 pF
    kolyma_efc_typ: out_clk fall after clk fall model 3.5576 ns, STA 3.5576 ns, 0.0 ps apart at 5 pF
    arcs kolyma_efc_typ (openroad, sta): typ corner, out_clk rise after clk rise 3.4370 ns, STA 3.4370 ns; out_clk fall after clk fall 3.5576 ns, STA 3.5576 ns; 17 ports captured by it, related to clk

With the models and ``sdc/func.sdc``, OpenSTA finds the source latency of ``out_clk`` through the model's arc (3.4370 ns at the typical corner). Note that the models carry no derate, as ``write_timing_model`` writes them. With the derates of ``constraints/common.sdc``, STA gives 3.6089 ns for the rise at the typical corner late and 3.2612 ns early. A reader that times the model with ideal clocks takes the model's ``max_clock_tree_path`` of ``clk`` (2.5451 ns rise at the typical corner) off every arc from ``clk``, ``out_clk`` among them, so the models must be timed with propagated clocks.

SPEF and netlist
~~~~~~~~~~~~~~~~

The r7 netlist keeps the 1,041 antenna diodes, and each of the three SPEF files reads against it without a warning and with no partly unannotated driver. The reader finds 656 drivers without parasitics, mostly the input ports, the clock tree's dummy loads and unused SRAM outputs.

The check compares ports and names, not values. The totals of the ``*D_NET`` capacitances were added up from the files and set against sign-off's wire capacitance of r7:

.. list-table::
   :header-rows: 1

   * - Corner
     - View SPEF (pF)
     - Ratio to typical
     - Sign-off (pF)
   * - slow
     - 405.63
     - 1.12
     - 405.63
   * - typical
     - 362.17
     - 1.00
     - 362.17
   * - fast
     - 318.71
     - 0.88
     - 318.71

All three files agree with sign-off.

Bad cases
---------

``make check-views-bad`` makes eight bad views from the rebuilt ones with ``tests/cases/make_view_cases.py`` and checks each of them alone. Every case failed for its own fault, and the target ended with::

    every bad view failed as it must

.. list-table::
   :header-rows: 1

   * - View
     - Fault made
     - Line of the check
   * - GDS
     - top cell with the labels alone, ``sen_x[3]`` left out
     - ``gds: sen_x has bits 7,6,5,4,2,1,0, the pin table has [7:0]``
   * - LEF
     - ``spi_miso`` renamed ``spi_so``
     - ``lef: spi_miso missing; lef: spi_so is not in the pin table``
   * - Liberty, typical
     - ``bist_pass`` an input
     - ``liberty bad_view_direction_typ: bist_pass is in, the pin table has out``
   * - forwarded clock arcs, typical
     - the rise of ``out_clk`` after ``clk``'s rise 12 ps late
     - ``arcs bad_view_arc_typ: out_clk rise after clk rise 3.4490 ns, STA 3.4370 ns, 12 ps apart (limit 10 ps)``
   * - forwarded clock arcs, typical
     - the rise tables of the ``rising_edge`` arc copied into the ``falling_edge`` arc
     - ``arcs bad_view_edge_typ: out_clk rise after clk fall at 3.4370 ns in the model, a transition that STA has no path for``
   * - netlist
     - ``irq`` taken off the port list
     - ``netlist: irq missing``
   * - SPEF, typical
     - ``out_data[15]`` taken out of ``*PORTS``
     - ``spef: out_data has [14:0], the pin table has [15:0]``
   * - SDC ``func``
     - a constraint on a port ``scan_enable``
     - ``Warning 366: func.sdc line 8, port 'scan_enable' not found.``

Each bad case gives one fault, except the LEF with two, and the bad Liberty no longer carries the Warning 1212 messages of the view it is made from. The earlier models fail the arc check as well. On the typical model it reports both warnings and both transitions as missing, and on the model written with the generated clock deleted it reports the rise after the fall (-4.3248 ns) and the fall after the rise (4.2448 ns) as transitions that STA has no path for. The logs are ``build/checks/bad/view_*.log``.

What was not checked
--------------------

- The arcs of the Liberty views other than those of ``out_clk``, the transition tables of ``out_clk``, the geometry of the LEF against the GDS and the pin shapes of the GDS (its labels alone are read).
- The early figure of ``out_clk``. The model holds one delay for each transition, and STA's early figure without derates is up to 5.7 ps below it (slow corner, rise).
- ``write_timing_model`` itself. The tables that it fills without a path are dropped by ``flow/views.tcl``, and the tool is not changed.
- The parasitic values of the SPEF, beyond the totals above.
- The cells of the netlist. Only its ports are compared, and the scan and BIST simulations (*Scan and BIST simulations on the final netlist*) read the flow's netlist without diodes as a circuit.
- The SDC views are only read. Their content is judged by sign-off, and the SDC of each mode is read with the typical Liberty of the kit alone.
- Whether the views agree with each other beyond their ports and the arcs of ``out_clk``. Each is held to the pin table, so their ports agree.
- Sign-off on variant ``base`` after the views. Its database is r7's, byte for byte, and the figures of sign-off in this record are those of r7.
