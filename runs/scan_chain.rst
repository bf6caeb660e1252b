Scan chain and pin-timed outputs
================================

The scan chain is stitched by ``flow/stitch.tcl`` after timing-driven global placement. The first run of the tree on the stitched placement (``cts1``) reported the chain as intended::

    scan: 4375 flops on core_clk
    scan: 352 flops on u_core.u_reset_ctrl.u_mux_sen_clk.u_cell
    scan: 62 flops on u_core.u_reset_ctrl.u_mux_spi_sck.u_cell
    scan: chain of 4789 flops from scan_in to scan_out, 70 synchronizer flops held out

Timing-driven placement was kept on. Its buffers are removed and added again inside global placement, before the hook, so stitching after it sees the final placement, and the resizer buffers the ``scan_en`` tree and the long links afterwards. Setup at the placement stage fell from 1.153 ns to 0.03 ns after repair, most of it on ``scan_en`` into the SPI flops, which the flow times against ``spi_sck`` at 10 ns because ``test_mode`` is free there.

Three outputs that are timed against ``clk`` missed on the built tree at the slow corner (flow constraints, placement parasitics)::

    scan_out (output)      7.700    9.129   -1.429 (VIOLATED)
    bist_pass (output)     7.700    8.286   -0.586 (VIOLATED)
    spi_miso (output)      7.700    7.957   -0.257 (VIOLATED)

The budget is 10 - 2.0 - 0.3 = 7.7 ns from the clock pin. The clock tree took about 3.0 ns to these registers and the output pad about 4.0 ns at 5 pF, which left 0.7 ns for the register and the wire. The registers sat in the datapath band, up to 1.8 mm from their pads, and the wire took 0.6 to 0.8 ns. ``scan_out`` is used only at the 40 ns of ``scan_shift``, so the flow's constraints now carry a multicycle of 4 on it (``constraints/scan.sdc``), and ``mbist.sdc`` has a false path to it, since the tester strobes it only while shifting. The registers of every output pad, with the buffers in front of their pads, are now moved beside their pads after stitching (``cts4``).

.. list-table::
   :header-rows: 1

   * - Output, slow corner
     - Slack before (ns)
     - Registers beside the pads, CTS (ns)
     - Same, global route (ns)
   * - ``scan_out`` (flow, 10 ns)
     - -1.429
     - multicycle
     - multicycle
   * - ``bist_pass`` (``mbist``)
     - -0.586
     - met
     - -0.330
   * - ``spi_miso`` (``mbist``)
     - -0.257
     - -0.055
     - met

``bist_pass`` lost its margin again at global route, because the clock tree reaches the register beside the south pads 0.3 ns later than the middle of the die. The clock-pin slew of the registers that were moved to the edges is up to 0.72 ns at the slow corner, against 0.15 ns for sign-off's typical corner, because each sits alone, far from the nearest leaf buffer. 29 clock pins exceed 0.15 ns, most of them the output bus and SRAM read registers. A ``repair_clock_nets -max_wire_length 150`` tried on the same database brought every pin under 0.12 ns but added 468 buffers across the trunks, and the mean clock arrival went from 3.5 to 6.0 ns, so it was not kept.
