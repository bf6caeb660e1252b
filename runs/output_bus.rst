Output bus
==========

The host captures ``out_data`` and ``out_valid`` at the next ``out_clk`` edge with 4.0 ns of setup and 1.0 ns of hold. ``out_clk`` is ``clk`` forwarded through an output pad of the same kind as the bus pads. Release 1.1 clocks the bus registers and that pad from one subtree (Design plan, Forwarded clock) and sizes the delay chains for the hold target. This record gives the trial that decided it (b1), why the bus cannot have 1.0 ns of setup and 0.3 ns of hold at once, and, below, the history of release 1.0.

Shared subtree
--------------

In release 1.0 the ``out_clk`` pad hung on the root of the ``clk`` tree and the bus registers on its leaves, 3.25 ns to 3.77 ns down at the slow corner. Only the clock pad and two buffers were shared, so the reconvergence credit was 0.138 ns, and the rest of each register's latency was derated apart from ``out_clk`` and scaled apart between corners. In trial b1 (``make route``, ``make eco`` and ``make final`` on variant b1, sign-off ``--only timing``) the bus subtree is tapped from the net that fed the ``out_clk`` pad, at 3.12 ns where the registers' mean is 3.87 ns and that of all registers 3.97 ns (placement estimate, the tree stage's log)::

    clock: bus registers at 3.835 to 3.981 ns, mean 3.873, tap clock_far_11_out at 3.124
    clock: 17 bus bits with chains of 6 sg13g2_dlygate4sd3_1

Data and clock now share the path down to ``bus_clock_root``, and the credit is 0.328 ns at the slow corner. The worst bit at sign-off, slow corner, ``func``::

       0.061    0.067    0.168    3.292 ^ bus_clock_north_1/X (sg13g2_buf_8)
       0.007    0.067    0.358    3.656 v u_core.u_output_port.out_data[15]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.009    0.087    0.667    8.127 v out_data_15_eco6/X (sg13g2_dlygate4sd3_1)
       0.049    0.054    0.163    8.290 v out_data_15_drive/X (sg13g2_buf_8)
       5.000    2.024    3.421   11.711 v u_pad_out_data15/pad (sg13g2_IOPadOut16mA)
       0.042    0.055    0.194   12.999 ^ bus_clock_out_clk/X (sg13g2_buf_8)
       5.000    2.084    3.229   16.228 ^ u_pad_out_clk/pad (sg13g2_IOPadOut16mA)
                        0.328   16.256   clock reconvergence pessimism
                                 0.545   slack (MET)

With six cells a bit, the flow's own extraction gave every bit 1.01 ns to 1.17 ns of setup at the slow corner and 0.12 ns to 0.19 ns of hold at the fast corner. The ECO then added a seventh cell, or shorter ones, to reach the 0.35 ns hold that it aims for.

.. list-table:: Output bus at sign-off, worst bit (ns)
   :header-rows: 1

   * - Run
     - Setup, slow
     - Hold, fast
     - Sum
     - Port skew
   * - r7 (release 1.0)
     - 0.257 (``out_data[15]``)
     - 0.189 (``out_data[6]``)
     - about 0.5
     - 0.474
   * - b1
     - 0.543 (``out_data[13]``)
     - 0.327 (``out_data[9]``)
     - 0.89 to 0.94 a bit
     - 0.453

Why setup stays under 1.0 ns
----------------------------

Setup at the slow corner and hold at the fast corner are two ends of one window, 10 - 4.0 - 1.0 = 5.0 ns wide. Against it stand the uncertainties (0.35 ns), the pads and the spread of the delay ``D`` from the register's clock pin to its pad between corners. The data pad falls in 1.07 ns early at the fast corner where the clock pad rises in 1.50 ns late, and at the slow corner the data pad takes 3.42 ns late (fall) against 3.23 ns early for the clock, so the pads take about 0.6 ns. ``D`` itself is 1.88 ns at the fast corner for the 0.35 ns of hold and 4.99 ns at the slow corner, 2.65 times as long, which takes another 3.1 ns. What remains for the two slacks is about 0.9 ns. Each 0.1 ns of hold costs 0.265 ns of setup, so the trial's split at 0.33 ns of hold leaves 0.54 ns of setup, and 1.0 ns of setup would leave about 0.15 ns of hold.

The ratio comes from the cells. Chains of the kit's cells were timed from a flop through a ``sg13g2_buf_8`` (OpenROAD, no wires, 50 fF) at the slow and fast corners: six ``sg13g2_dlygate4sd3_1`` take 2.38 times as long at the slow corner, twenty ``sg13g2_buf_1`` 2.33 times and thirty ``sg13g2_inv_1`` 2.23 times. An inverter chain would give back about 0.15 ns of setup for over a hundred cells a bit, which was not built. The pads and the 4.0 and 1.0 ns budget are the specification's. The bus therefore keeps the hold target, since a hold miss at the host cannot be recovered by a slower clock, and the 1.0 ns setup target stays open in ``signoff/pending`` (row ``bus-setup``).

Release 1.0
-----------

The host captures ``out_data`` and ``out_valid`` at the next ``out_clk`` edge with 4.0 ns of setup and holds them for 1.0 ns. ``out_clk`` is ``clk`` forwarded through an output pad, and its pad is fed from the same tree as the output registers, so only the register, the wire and the rise and fall of the pads separate the two. On the first tree with the registers fed straight into their pads, the fast corner missed hold on every bit::

    out_data[11] (output)                   3.898    2.885   -1.014 (VIOLATED)
    out_data[9] (output)                    3.898    2.893   -1.005 (VIOLATED)

The flow's repair did not mend these. With both corners loaded, the latency of the generated clock ``out_clk`` mixes the corners, and the next run read the same bus as 3.2 ns short of setup at the slow corner, where one corner at a time showed 2.1 ns to spare. ``flow/clock.tcl`` therefore puts a chain of four ``sg13g2_dlygate4sd3_1`` between each register and its pad, keeps the chains with ``set_dont_touch``, and takes the bus out of the flow's repair with a false path that only the flow's database carries. The bus is judged by ``flow/bus_timing.tcl``, one corner a session, on routes extracted with the flow's rules.

The first attempt at the chains failed in the clock tree stage, because ``global_connect`` skips ``dont_touch`` cells::

    Error: cts.tcl, 90 136 supply pins on no net, such as out_data_0_delay0/VDD

The chains are now connected before they are marked. The delays of the three delay cells, from the kit's Liberty with a 5 fF load, set the steps of the ECO:

.. list-table::
   :header-rows: 1

   * - Cell
     - Slow (ns)
     - Fast (ns)
   * - ``sg13g2_dlygate4sd1_1``
     - 0.223
     - 0.091
   * - ``sg13g2_dlygate4sd2_1``
     - 0.306
     - 0.130
   * - ``sg13g2_dlygate4sd3_1``
     - 0.590
     - 0.250

Estimates at global route scattered widely between the bits (setup from -0.07 to 1.29 ns, hold from -0.48 to 0.24 ns), but the extracted routes gave every bit about 1.1 ns of setup and 0.13 ns of hold. ``make eco`` then added one ``sg13g2_dlygate4sd3_1`` to each of the 17 chains so that the two slacks come out near equal. The changed nets were routed again on the routed database in a few minutes, with no marker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Routed database, extracted, one corner a session
     - Worst setup, slow (ns)
     - Worst hold, fast (ns)
   * - four cells a bit
     - 1.036 (``out_data[15]``)
     - 0.124 (``out_data[0]``)
   * - five cells a bit, after the ECO
     - 0.450 (``out_data[15]``)
     - 0.360 (``out_data[0]``)

The flow's nominal extraction was used here. Sign-off extracts with maximum RC at the slow corner and minimum RC at the fast one, and its figures are in the sign-off record.
