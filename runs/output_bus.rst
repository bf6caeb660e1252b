Output bus hold
===============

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
