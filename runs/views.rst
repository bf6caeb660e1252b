Hand-off views against the pin table
====================================

Kolyma-EFC is handed to chip integration as a set of views that ``make views`` writes under ``build/flow/views``: the sealed and filled GDS, an abstract LEF, a Liberty timing model and a SPEF for each of the slow, typical and fast corners, the netlist with its antenna diodes, and the SDC of each mode. ``checks/view_ports`` opens every view in a tool session of its own and compares its ports with the pin table of *Kolyma-EFC interface* (Pins). This record gives the result on the views of the release layout of run r7 (one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``4b4a8ab``), rebuilt after the fix of the fast corner's scale, with the result on r5 as the column before.

Views
-----

The views were built by ``make views FLOW_VARIANT=c2`` at commit ``14545c0``. Variant c2 reran the ECO rounds on r7's routed database with each corner's SPEF at its own scale, and its ``6_final.odb`` is r7's file byte for byte (sha256 ``f0e3e823bc90444ecc148df7f085bd9d7759038fba06e67fa5efa97ff6ed01cb``, the same as the copy in the sign-off's ``layout`` folder). The views therefore belong to the release layout of r7. The GDS is a copy of c2's ``6_final_fill.gds``. Its bytes differ from those of r7's GDS (``739f0b9e58eaf684``), and ``strmcmp`` finds the two layouts equal. The netlist is written in the typical session of ``flow/views.tcl`` without fillers, I/O fillers, corner cells and bond pads, so it keeps the 1,041 antenna diodes that ``6_final.v`` leaves out. The three SPEF files come from one extraction with the kit's rules in ``flow/extract.tcl``, each scaled from the extracted values by the factor of its corner, and each Liberty model is timed on the SPEF of its corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256 (first 16 digits)
   * - GDS
     - ``kolyma_efc.gds``
     - ``e76daa50a3a7ac0d``
   * - LEF
     - ``kolyma_efc.lef``
     - ``4d42cf2de5ae9318``
   * - Liberty, slow
     - ``kolyma_efc_slow.lib``
     - ``4cfc2bb692bb1cb0``
   * - Liberty, typical
     - ``kolyma_efc_typ.lib``
     - ``df84fd15230c7c43``
   * - Liberty, fast
     - ``kolyma_efc_fast.lib``
     - ``a6414a44eed871c2``
   * - netlist, with antenna diodes
     - ``kolyma_efc.v``
     - ``3ae2f35ebcca8997``
   * - SPEF, slow
     - ``kolyma_efc_slow.spef``
     - ``b3ea1ef70bba38f8``
   * - SPEF, typical
     - ``kolyma_efc_typ.spef``
     - ``b0e00399def312ec``
   * - SPEF, fast
     - ``kolyma_efc_fast.spef``
     - ``575cf2a9d261a96a``
   * - SDC, ``func``, ``scan_shift``, ``mbist``
     - ``sdc/func.sdc``, ``sdc/scan_shift.sdc``, ``sdc/mbist.sdc``
     - ``7b59d6ebb488dfcb``, ``5f1fd99d4ab0ab4d``, ``4ff10c1b89ab39c8``
   * - SDC written by OpenROAD (``func``, typical corner)
     - ``kolyma_efc.sdc``
     - ``53367f2ee75bade6``

The full digests are in the log of the check, ``build/checks/view_ports/view_ports.log``. The LEF and the SDC files are the same as in r5. Against the first build of the r7 views, only the fast SPEF and the fast Liberty model changed. The slow and typical SPEF files differ from it in their ``*DATE`` line alone, and the slow and typical Liberty models hold the same groups and values, with two setup groups of ``rst_n`` written in the other order.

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

Result on r7
------------

``make check-views`` on the rebuilt views failed with 3 faults in 36 s, all three of them reader warnings in the Liberty views. Every port of every view matches the pin table, and each SPEF reads against the netlist without a message. The last line::

    FAIL view_ports: 3 faults: liberty kolyma_efc_slow: 2 reader messages, the first: Warning 1212: /work/main/build/flow/views/kolyma_efc_slow.lib line 133, timing group from output port.; liberty kolyma_efc_typ: 2 reader messages, the first: Warning 1212: /work/main/build/flow/views/kolyma_efc_typ.lib line 133, timing group from output port.; liberty kolyma_efc_fast: 2 reader messages, the first: Warning 1212: /work/main/build/flow/views/kolyma_efc_fast.lib line 133, timing group from output port. (36 s)

.. list-table::
   :header-rows: 1

   * - View
     - r5
     - r7, rebuilt views
   * - GDS
     - pass: top cell ``kolyma_efc``, 74 labels on ``TopMetal2/PIN`` (50 signal, 24 supply), every signal on its side
     - pass, the same
   * - LEF
     - pass: ``BLOCK`` of 2365 x 4021 um, 74 pin shapes, supplies ``USE POWER`` and ``GROUND`` with 5, 5, 7 and 7 pins
     - pass, the same
   * - Liberty, slow, typical and fast
     - ports pass (25, the four supplies among them as plain input pins), fail on 2 warnings each
     - ports pass (25), fail on the same 2 warnings each (lines 133 and 153)
   * - netlist
     - pass: 21 ports
     - pass: 21 ports
   * - SPEF
     - one file at nominal RC, ports pass (50 in ``*PORTS``), fail on 5,403 warnings
     - three files, each pass: 50 ports in ``*PORTS``, no message, 656 drivers unannotated and none partly, fast file at 0.88 of the extraction
   * - SDC ``func``, ``scan_shift``, ``mbist``, ``kolyma_efc.sdc``
     - pass: read without a message, clocks ``clk``, ``out_clk``, ``sen_clk`` and ``spi_sck``
     - pass, the same

Liberty
~~~~~~~

Each corner gives the two warnings of r5::

    Warning 1212: /work/main/build/flow/views/kolyma_efc_slow.lib line 133, timing group from output port.
    Warning 1212: /work/main/build/flow/views/kolyma_efc_slow.lib line 153, timing group from output port.

Both timing groups belong to pin ``out_clk`` and have ``related_pin : "out_clk"``, the pin itself. ``flow/views.tcl`` reads ``func.sdc``, which creates the generated clock ``out_clk`` on the output port, and ``write_timing_model`` then takes that port as the arcs' clock. The reader drops both groups, so a user of the model sees ``out_clk`` with no arc at all. With the generated clock deleted before ``write_timing_model``, a trial on r5 gave two arcs related to ``clk``, but one of them is a ``falling_edge`` arc with a negative rise delay (-4.85 ns at the typical corner). The second group of the r7 slow view has the same form (-4.78 ns at 1 pF). Neither form is handed off as right. The SDC of each mode defines ``out_clk`` at the pin, and this fault stands open.

The supplies ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` are plain input pins in every Liberty view, not ``pg_pin`` groups. The check allows them, and an integrator must not take them as signal inputs.

SPEF and netlist
~~~~~~~~~~~~~~~~

In r5 all 5,403 warnings of the SPEF named antenna diodes, which the netlist view left out. The r7 netlist keeps the 1,041 diodes, and each of the three SPEF files read against it without a warning and with no partly unannotated driver. The reader found 656 drivers without parasitics, as in r5, where they were mostly the input ports, the clock tree's dummy loads and unused SRAM outputs.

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

All three files agree with sign-off. The first build of the r7 views had the fast file at 0.786 of the extraction (284.56 pF), and the views were rebuilt once ``write_corner_spefs`` in ``flow/parasitics.tcl`` gave each corner its own factor.

Bad cases
---------

``make check-views-bad`` made six bad views from the rebuilt ones with ``tests/cases/make_view_cases.py``, which now takes the bad SPEF from ``kolyma_efc_typ.spef``, and checked each of them alone. Every case failed for its own fault, and the target ended with::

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
     - ``bist_pass is in, the pin table has out``
   * - netlist
     - ``irq`` taken off the port list
     - ``netlist: irq missing``
   * - SPEF, typical
     - ``out_data[15]`` taken out of ``*PORTS``
     - ``spef: out_data has [14:0], the pin table has [15:0]``
   * - SDC ``func``
     - a constraint on a port ``scan_enable``
     - ``Warning 366: func.sdc line 8, port 'scan_enable' not found.``

The bad Liberty keeps the two Warning 1212 messages of the typical view that it is made from, so its check gives 2 faults, and the target looks for the direction fault. The logs are ``build/checks/bad/view_*.log``. The six cases gave the same lines on r5.

What was not checked
--------------------

- The timing of the Liberty views, the geometry of the LEF against the GDS and the pin shapes of the GDS (its labels alone are read).
- The parasitic values of the SPEF, beyond the totals above.
- The cells of the netlist. Only its ports are compared, and the scan and BIST simulations (*Scan and BIST simulations on the final netlist*) read the flow's netlist without diodes as a circuit.
- The SDC views are only read. Their content is judged by sign-off, and the SDC of each mode is read with the typical Liberty of the kit alone.
- Whether the views agree with each other beyond their ports. Each is held to the pin table, so their ports agree.
- Sign-off on variant c2. Its database is r7's, byte for byte, and the figures of sign-off in this record are those of r7.
