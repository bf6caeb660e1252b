Seal ring and fill
==================

``make final`` put the kit's seal ring around the 2365 x 4021 um die and ran ``flow/fill.py`` inside it. The fill took 335 s, most of it in Activ (110 s) and GatPoly (147 s), whose keep-outs are the merged outlines of about 630,000 cells and fillers::

    fill: Activ 791 cell arrays in 110 s
    fill: GatPoly 2160 cell arrays in 147 s
    fill: Metal1 130 cell arrays in 37 s
    fill: Metal2 788 cell arrays in 11 s
    ...
    fill: written .../6_final_fill.gds in 335 s

The kit's density deck (``density.drc``, run alone on ``6_final_fill.gds`` in 907 s with 4 threads) measured the whole die against the edge seal boundary, 9.51 mm2:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density (%)
     - Global limits (%)
     - 800 um windows under 25%
   * - Activ
     - 35.19
     - 35 to 55
     - none
   * - GatPoly
     - 15.98
     - 15 at least
     -
   * - Metal1
     - 33.33
     - 35 to 60
     - 5
   * - Metal2
     - 26.88
     - 35 to 60
     - 16
   * - Metal3
     - 43.90
     - 35 to 60
     - 6
   * - Metal4
     - 43.75
     - 35 to 60
     - 6
   * - Metal5
     - 44.01
     - 35 to 60
     - 5
   * - TopMetal1
     - 50.68
     - 25 to 70
     -
   * - TopMetal2
     - 39.08
     - 25 to 70
     -

Metal1 and Metal2 miss globally, and every metal misses in some windows. The windows that miss lie in the datapath band between y = 1600 and 2800 um, where the logic sits (down to 12.9% on Metal2 at (400, 1600) to (1200, 2400)). A 4.8 um fill square with 1.0 um to any wire fits neither between the Metal1 rails, which are 3.78 um apart, nor between the Metal2 to Metal4 wires where the routing is dense, so the rows and the routed middle of the band stay unfilled. Activ and GatPoly fill stay out of the rows, so all of it lies in the bond pad zone, the ring, the channels and the macro halos, and both layers pass by less than a point.

The Activ and GatPoly fill are laid on two independent grids over the same area, so GatPoly bars end inside Activ squares. The extra rules of the kit check an end cap of 0.18 um there (GFil.j), which these crossings break. Two variants of the fill were tried on the same sealed GDS with scripts outside the flow, and judged by the density deck alone. Both put the GatPoly fill over its Activ square with 0.2 um all round, in one fill cell, and fill what the large metal squares leave with 1.2 um squares at a 2.0 um pitch. The second also keeps the metal fill 0.5 um from other metal in place of 1.0 um (the kit asks 0.42 um, MFil.c):

.. list-table::
   :header-rows: 1

   * - Fill
     - Activ (%)
     - GatPoly (%)
     - Metal1 (%)
     - Metal2 (%)
     - Metal3 to Metal5 (%)
   * - in the flow
     - 35.19
     - 15.98
     - 33.33
     - 26.88
     - 43.8 to 44.0
   * - one cell for Activ and GatPoly, small squares
     - 35.19
     - 17.12
     - 34.01
     - 29.89
     - 46.6 to 48.9
   * - same, 0.5 um from other metal
     - 35.19
     - 17.12
     - 34.79
     - 31.74
     - 47.8 to 51.4

Neither reaches 35% on Metal1 and Metal2, so ``fill.py`` was left as it ran. Metal1 is held back by the rails of the rows, and Metal2 by the bands that its wires block. The next step is fill squares of the 5.0 um maximum at a 5.5 um pitch, and Metal1 fill between the rails where a row holds only filler cells.

Squares of three sizes
----------------------

``fill.py`` now fills each metal layer three times: an open square (4.8 um on 6.2 um, 5.7 um on Metal2, 6.5 um on Metal4, 4.0 um on 5.8 um on Metal5), then 2.0 um squares on a 2.42 um pitch, then 1.0 um squares on 1.42 um, all 0.5 um from other metal and 0.42 um apart. The smaller squares reach the rows that hold only filler cells and the gaps between routes. Activ and GatPoly fill are laid as stacks, GatPoly 0.2 um beyond each Activ square, so no GatPoly edge ends inside Activ fill (GFil.j). The room to fill is computed in 200 um tiles on 4 threads, since one polygon over the die with every wire cut out took ``fill_region`` over 1000 s on Metal2.

On the test copy of the first layout (``6_final_seal.gds`` of the first whole run), the kit's density deck run alone:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global before (%)
     - Global after (%)
     - Worst 800 um window before (%)
     - Worst window after (%)
   * - Activ
     - 35.19
     - 36.33
     - 25.56
     - 25.89
   * - Metal1
     - 33.33
     - 44.70
     - 20.91
     - 37.11
   * - Metal2
     - 26.88
     - 39.87
     - 12.88
     - 31.02
   * - Metal3
     - 43.90
     - 53.54
     - 16.73
     - 31.08
   * - Metal4
     - 43.75
     - 54.36
     - 13.06
     - 40.54
   * - Metal5
     - 44.01
     - 54.95
     - 20.94
     - 42.38

The density deck went from 35 markers to none, with every maximum-density rule clean. The fill rules of the extra-rules deck, run from a scratch copy outside the repository, went from 4450 GFil.j markers to none. The window figures come from a measurement that places the windows as the deck does, and it found the same low windows as the deck on the old fill. The script takes 87 s and 1.2 GB, against 5.5 min and 4.9 GB. Activ is the thinnest margin (36.3% against 35%, and 25.9% against 25% in the window of the keep-out), and Metal4 and Metal5 stand about 5 points under the 60% maximum. Fill now lies 0.5 um from signal wires, and sign-off timing reads the database without it, so its coupling is not in any slack figure.
