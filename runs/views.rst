Hand-off views against the pin table
====================================

Kolyma-EFC is handed to chip integration as a set of views that ``make views`` writes under ``build/flow/views``: the sealed and filled GDS, an abstract LEF, a Liberty timing model for each of the slow, typical and fast corners, the netlist, the SPEF and the SDC of each mode. ``checks/view_ports`` opens every view in a tool session of its own and compares its ports with the pin table of *Kolyma-EFC interface* (Pins). This record gives the result on the views of run r5.

Views
-----

The views came from ``6_final.odb`` of the base variant, which is the database of the recorded sign-off run r5 (sha256 ``be243732d5ce500d77ea319fc328a385d9903dff7d685b2359d3f61d4f29d6f6``, the same as the copy in that run's ``layout`` folder). Every view was written after the database, so ``make views`` was not run again. The GDS, netlist and SPEF are copies of ``6_final_fill.gds``, ``6_final.v`` and ``6_final.spef``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256 (first 16 digits)
   * - GDS
     - ``kolyma_efc.gds``
     - ``5bb03244d481fdf2``
   * - LEF
     - ``kolyma_efc.lef``
     - ``4d42cf2de5ae9318``
   * - Liberty, slow
     - ``kolyma_efc_slow.lib``
     - ``f7a408d20bb425bf``
   * - Liberty, typical
     - ``kolyma_efc_typ.lib``
     - ``dbd2c563b8a5da01``
   * - Liberty, fast
     - ``kolyma_efc_fast.lib``
     - ``a89cd63d9e0c0730``
   * - netlist
     - ``kolyma_efc.v``
     - ``7c0fe093160f667b``
   * - SPEF
     - ``kolyma_efc.spef``
     - ``791d2898f728d3bd``
   * - SDC, ``func``, ``scan_shift``, ``mbist``
     - ``sdc/func.sdc``, ``sdc/scan_shift.sdc``, ``sdc/mbist.sdc``
     - ``7b59d6ebb488dfcb``, ``5f1fd99d4ab0ab4d``, ``4ff10c1b89ab39c8``
   * - SDC written by OpenROAD (``func``, typical corner)
     - ``kolyma_efc.sdc``
     - ``53367f2ee75bade6``

The full digests are in the log of the check, ``build/checks/view_ports/view_ports.log``.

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
   * - SPEF
     - OpenSTA ``read_spef`` with the netlist view and the kit's typical Liberty
     - ``*DESIGN``, the ports of ``*PORTS`` and their directions, and every net and pin found in the netlist
   * - SDC, each mode and the written one
     - OpenSTA ``read_sdc`` with the netlist view and the kit's typical Liberty
     - no warning or error (so no unmatched object), and at least one clock

Result on r5
------------

``make check-views`` failed with 4 faults in 19 s. Every port of every view matches the pin table. The faults are reader warnings in the three Liberty views and in the SPEF.

.. list-table::
   :header-rows: 1

   * - View
     - r5
   * - GDS
     - pass: top cell ``kolyma_efc``, 74 labels on ``TopMetal2/PIN`` (50 signal, 24 supply), every signal on its side
   * - LEF
     - pass: ``BLOCK`` of 2365 x 4021 um, 74 pin shapes, supplies ``USE POWER`` and ``GROUND`` with 5, 5, 7 and 7 pins
   * - Liberty, slow, typical and fast
     - ports pass (25, the four supplies among them as plain input pins), fail on 2 warnings each
   * - netlist
     - pass: 21 ports
   * - SPEF
     - ports pass (50 in ``*PORTS``), fail on 5,403 warnings
   * - SDC ``func``, ``scan_shift``, ``mbist``, ``kolyma_efc.sdc``
     - pass: read without a message, clocks ``clk``, ``out_clk``, ``sen_clk`` and ``spi_sck``

Liberty
~~~~~~~

Each corner gives the same two warnings::

    Warning 1212: /work/main/build/flow/views/kolyma_efc_slow.lib line 133, timing group from output port.
    Warning 1212: /work/main/build/flow/views/kolyma_efc_slow.lib line 153, timing group from output port.

Both timing groups belong to pin ``out_clk`` and have ``related_pin : "out_clk"``, the pin itself. ``flow/views.tcl`` reads ``func.sdc``, which creates the generated clock ``out_clk`` on the output port, and ``write_timing_model`` then takes that port as the arcs' clock. The reader drops both groups, so a user of the model sees ``out_clk`` with no arc at all. In a trial session on the same database with the typical corner, ``delete_generated_clock [get_clocks out_clk]`` before ``write_timing_model`` gave ``out_clk`` two arcs related to ``clk``, and the model read without a message. One of those arcs, like one of the dropped ones, is a ``falling_edge`` arc with a negative rise delay (-4.85 ns), so the form of the forwarded clock in the model needs a look before it is changed in the flow.

The supplies ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` are plain input pins in every Liberty view, not ``pg_pin`` groups. The check allows them, and an integrator must not take them as signal inputs.

SPEF
~~~~

All 5,403 warnings name antenna diodes::

    Warning 1648: /work/main/build/flow/views/kolyma_efc.spef line 659980, instance ANTENNA_210:A not found.

1,046 warnings name a diode pin (``ANTENNA_*`` from the antenna repair and ``antenna_*`` from the flow's routing) and 4,357 name a diode node in the parasitics of a net. The flow writes ``6_final.v`` without its physical-only cells, and the diodes are among them, while the extraction on ``6_final.odb`` keeps them. The reader also reports 124 drivers whose nets are partly unannotated and 656 drivers without parasitics, mostly the input ports, the clock tree's dummy loads and unused SRAM outputs. In the same trial session, a netlist written with ``write_verilog -remove_cells`` on fillers, decaps, corners and bond pads alone kept the 1,046 diodes, and the SPEF then read against it without a message and with no partly unannotated driver. The hand-off netlist should keep the diodes, which the integrator's LVS needs as well.

Bad cases
---------

``make check-views-bad`` writes six bad views from the present ones with ``tests/cases/make_view_cases.py`` and runs the check on each alone (``--only``). Each must fail, and for its own fault. All six did, in 19 s.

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
   * - SPEF
     - ``out_data[15]`` taken out of ``*PORTS``
     - ``spef: out_data has [14:0], the pin table has [15:0]``
   * - SDC ``func``
     - a constraint on a port ``scan_enable``
     - ``Warning 366: func.sdc line 8, port 'scan_enable' not found.``

A LEF with ``clk`` moved to the west edge was also tried by hand and failed with ``lef: clk is on the west side, the pin table has south``.

What was not checked
--------------------

- The timing of the Liberty views, the geometry of the LEF against the GDS, the pin shapes of the GDS (its labels alone are read) and the parasitic values of the SPEF.
- The cells of the netlist. Only its ports are compared, and the scan and BIST simulations (*Scan and BIST simulations on the final netlist*) read it as a circuit.
- The SDC views are only read. Their content is judged by sign-off, and the SDC of each mode is read with the typical Liberty of the kit alone.
- Whether the views agree with each other beyond their ports. Each is held to the pin table, so their ports agree.
