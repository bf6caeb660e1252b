Routing
=======

The routed database comes from the placement with the scan chain and the output registers beside their pads (``cts4``). Before global routing, ``flow/route.tcl`` placed 790 ``sg13g2_antennanp`` diodes, one beside each SRAM input that is not tied and one beside each gate that an SRAM output drives, and set the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5. Global routing had no overflow after 10 extra iterations of 30, with Metal2 the fullest layer at 18%::

    Metal2          358163         66023           18.43%             0 /  0 /  0
    Metal3          743670        107491           14.45%             0 /  0 /  0
    Metal4          870840         90043           10.34%             0 /  0 /  0
    Metal5         1325725         54156            4.09%             0 /  0 /  0

Setup and hold repair at global route took 169 s. It left ``bist_pass`` 0.33 ns short in ``mbist`` and the output bus, which the flow does not repair. Every other path met at both corners, judged one corner at a time with global-route parasitics. The antenna repair of global routing then found 177 violations on the routes (80 jumpers, 192 diodes).

Detailed routing converged in 17 iterations, from 11,275 markers (mostly Metal2 shorts and spacing in the datapath band) to none. The router's antenna repair then added 40 diodes and 4 more, for 1035 in the layout, and each round took a detailed route of its own. The router ended with no marker and ``check_antennas`` found no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Signals use 2,306,674 um of wire and 223,061 vias, on Metal2 to Metal5 only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (min:s)
   * - global placement with stitching (``3_3``)
     - 2:02
   * - resizing (``3_4``)
     - 0:52
   * - detailed placement and setup repair (``3_5``)
     - 1:07
   * - clock tree and repair (``4_1``)
     - 1:27
   * - global route and repair (``5_1``)
     - 6:37
   * - detailed route with two antenna rounds (``5_2``)
     - 23:22
   * - filler cells (``5_3``)
     - 0:06

All runs used 8 threads.
