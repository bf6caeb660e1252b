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
