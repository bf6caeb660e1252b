First sign-off of the layout
============================

The whole sign-off ran on ``6_final_fill.gds`` and ``6_final.odb`` of the routed database after the output bus ECO, with ``-j 6``. The checks that need only the sources had passed the same afternoon, so the run mostly waited on the decks, which took about an hour on the 9.5 mm2 die.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first item
   * - design, bench, coverage, mutants, gatesim
     - pass
     -
   * - size, structure, equiv, rtl
     - pass
     - equiv and rtl compare with ``scan_en`` at 0 and leave ``scan_out`` out
   * - crossings
     - fail
     - the merged top bit of each event FIFO pointer
   * - placement, macros, grid, antenna, ir, power
     - pass
     - drop 3.05 mV on VDD (0.28%) and 2.43 mV on VSS, at 48.6 mW
   * - routing
     - fail
     - top_layer: the 50 signal ports are bond pads on TopMetal2
   * - slack
     - fail
     - ``out_data[7]`` -0.773 ns setup at the slow corner, ``spi_cs_n`` -0.133 ns in ``mbist``
   * - electrical
     - fail
     - 110 slew and 57 capacitance misses behind hold delay cells, a BIST clock root of fanout 16
   * - clocks
     - fail
     - two port registers 0.62 and 0.80 ns early, 19 clock pins over 150 ps
   * - lvs
     - pass
     - 25 items
   * - drc
     - fail
     - density on Metal1 and Metal2, TopVia2 at the north VSS pad joins, slits in the pad joins; two of the six groups of extra rules were still running after 70 minutes

The timing that sign-off extracted differs from the flow's in one place that matters. ``flow/bus_timing.tcl`` gave the bus 0.45 ns of setup at the slow corner, and sign-off gave ``out_data[7]`` -0.773 ns::

    u_core.u_output_port.out_data[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   154.0970    0.9730    1.0808    4.4794
    out_data_7_eco0/X (sg13g2_dlygate4sd3_1)                             2.4530    0.0540    0.9115    5.3910

The register drives its delay chain and a scan link of 154 fF, and with sign-off's maximum RC its output slew reaches 0.97 ns, which slows the first delay cell as well. Five of the 20 bus outputs miss. Hold at the fast corner passes on every bit, the closest by 0.19 ns (``out_valid``). The cure lies before the chain: order the chain after the output registers have moved beside their pads, so that their scan links stay short, then size the chains again.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, typical (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, typical (ns)
     - Hold, fast (ns)
   * - ``func``
     - -0.773
     - 1.694
     - 3.030
     - 0.252
     - 0.165
     - 0.087
   * - ``scan_shift``
     - 4.734
     - 6.874
     - 7.908
     - 0.252
     - 0.165
     - 0.087
   * - ``mbist``
     - -0.773
     - 1.694
     - 3.030
     - 0.252
     - 0.165
     - 0.087

Each miss is a row of ``signoff/pending`` with its figure and cause. The extra rules include the fill rules (AFil, GFil), and GFil.j is expected to fail on the fill as laid (see the record on the seal ring and fill), but those two groups had not ended after about 75 minutes when the session that ran them ended, which stopped the run. The run therefore wrote no verdict and no ``report.json``, the markers of those two groups are unknown, and the drc item has no complete result. Every other check had finished and is listed above. The project's own checks ran on the same netlist, database and GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - scan shift
     - pass: 4789 flops, a walking one and 4821 random bits out unchanged after exactly 4789 shifts at 40 ns, 70 synchronizer flops held out
   * - four-state reset
     - pass on the RTL and the final netlist
   * - BIST on the final netlist
     - pass: all 9 macros, ``bist_pass`` 6163 cycles after ``rst_n``
   * - current density
     - pass: 1,251,632 segments of VDD and VSS within 70% of the limits at 1.25 times 48.57 mW, the worst a TopVia2 cut of a south VSS pad join at 13.7% (currents from a separate ``--only power,ir`` run)
   * - TopMetal2 spacing
     - pass
   * - final floorplan
     - fail: utilization 55.1% against 52 +- 3%, after the tree, the hold repair, the diodes and the delay chains; every other group passes
