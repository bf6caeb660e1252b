Hold buffers
============

Release 1.0 (run r7) carried 1,563 hold buffers, all ``sg13g2_dlygate4sd3_1``. Ten of them lay on ``access_address[2]`` to ``window_cycles[2]`` and took 7.1 ns of that path at the slow corner, although every path through them kept at least 0.54 ns of hold slack at the fast corner in every mode (Timing margins at the worst endpoints, Hold chain). This record traces them to the flow's wire estimate and gives the two changes that followed.

Where they came from
--------------------

The ten cells first appear in r7's ``5_1_grt.odb``. Its ``4_1_cts.odb`` holds 781 other hold buffers and none of these, so they were added by the repair of the global route stage, which found 795 endpoints with hold misses and worst slack -1.436 ns::

    [INFO RSZ-0046] Found 795 endpoints with hold violations.
           20 |       0 |      54 |            0 |    +0.0% |  -0.680 | -111.909 | u_core.u_regs.lengths[56]$_DFFE_PN0P_/SCD
           30 |       0 |      64 |            0 |    +0.0% |  -0.573 | -109.728 | u_core.u_regs.irq_enable[2]$_DFFE_PN0P_/D

The global route of r7's ``4_cts.odb`` was run again in a session of its own with both corners loaded, the flow's constraints and ``estimate_parasitics -global_routing``, and the same endpoints were timed with the placement estimate in the same way:

.. list-table:: Hold slack at the fast corner before repair (ns)
   :header-rows: 1

   * - Endpoint
     - Placement estimate
     - Global route estimate
     - Global route, kit's sheet resistance
   * - ``u_core.u_regs.window_cycles[2]$_DFFE_PN0P_/D``
     - 0.134
     - -0.515
     - 0.098
   * - ``u_core.u_regs.irq_enable[2]$_DFFE_PN0P_/D``
     - 0.167
     - -0.495
     - 0.058
   * - ``u_core.u_regs.lengths[56]$_DFFE_PN0P_/SCD``
     - 0.147
     - -0.619
     - 0.011

The registers of ``efc_regs`` take their capture clock through the gated ``config_clk`` branch, which leaves the tree at ``clkbuf_1_0_3_core_clk`` and crosses the die to ``clock_far_19`` and ``clock_far_4``. With the global route estimate the first of those stages took 0.729 ns at the fast corner, against 0.282 ns in sign-off's extraction of the final layout, so every register on that branch read its clock 0.45 ns late. The platform's layer resistances are the cause. They give Metal2 2.535E-03 and Metal3 1.543E-03 kohm/um, while the kit's technology LEF gives 0.103 ohm per square at the 0.2 um minimum width on Metal2 to Metal5, which is 0.515E-03 kohm/um. On a long clock wire the estimate is therefore up to five times too resistive, and only the global route estimate uses the layers' values.

Fixes
-----

``flow/layer_rc.tcl`` is the flow's layer parasitics file (``LAYER_PARASITICS_FILE``) and the ECO's. It keeps the platform's capacitances and takes the resistance of Metal2 to Metal5 from the technology LEF, which it reads as text because ``set_layer_rc`` overwrites the database's own values. In trial b1 the global route repair then found 190 endpoints and added 208 hold buffers (r7: 795 and 782), and its worst hold slack was -0.807 ns, at the sensor inputs.

The ECO's first round then takes each hold buffer or delay cell (``hold*`` or any ``sg13g2_dlygate*`` outside the output chains) down to the smallest of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` that keeps the hold margin on every path through it at the fast corner. It reads slack again after each change, because cells in series share their slack, and it puts a cell back where a smaller one would slow a path below 0.3 ns of setup. The session has ``test_mode`` and ``scan_en`` free, so its paths include those of every mode. A cell cannot be removed there, because removing a buffer in the incremental global route stops the round (``GRT-0703``), so ``sg13g2_buf_1`` is the smallest step::

    eco: 985 hold buffers and delay cells, taken down: {sg13g2_dlygate4sd3_1 to sg13g2_buf_1} 287 {sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1} 187 {sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1} 111

The hold repair that follows keeps 0.15 ns (``FLOW_ECO_HOLD_MARGIN``, 0.05 ns in r7), because fill on the capture clock took up to 0.068 ns of hold in r7. It added 364 hold buffers in trial b1.

.. list-table:: Trial b1 against r7 (sign-off, ``--only timing``)
   :header-rows: 1

   * - Figure
     - r7
     - b1
   * - hold buffers added at global route
     - 782
     - 208
   * - worst setup at slow, ``func`` and ``mbist`` (ns)
     - 0.166
     - 0.374
   * - worst hold at fast, every mode (ns)
     - 0.060
     - 0.145

Not done
--------

The tree stage's own repair still finds about 820 hold misses, worst -3.1 ns at the sensor inputs (``u_core.u_sensor_if.input_x``) with both corners loaded, where the fast corner alone reads -0.60 ns, and adds about 780 hold buffers. That is the corner mixing of the clock multiplexers that the flow's constraints leave free, and it was not traced further. The ECO's step above takes back what of it the extracted layout does not need.
