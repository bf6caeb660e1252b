Release run
===========

Release 1.0 is the layout of run r7, built by ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``4b4a8ab`` (``closure.rst``). The release bars were applied once to that layout, in the same clone, with its own output folder::

    signoff run signoff/kolyma_efc.toml --release -j 6 --out build/signoff/release

It ran for 50 minutes beside the extra DRC rules, and printed::

    FAIL  routing      5 of 6 items passed, 550 s
            fail top_layer: 50 nets above Metal5: bist_pass on TopMetal2 at 1944.000 105.000 um, clk on TopMetal2 at 1304.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 2393 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          25 of 25 items passed, 2976 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL kolyma_efc (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Under the release bars an item on the pending list fails. The only failing item is the routing top layer, which ``signoff/pending`` lists as a fault of the tool: the check counts the 50 signal ports, which are the kit's bond pads on TopMetal2, as routing above Metal5. ``checks/floorplan.tcl`` holds every routed signal wire of the r7 database to Metal1 to Metal5 in its place (425,174 segments). Every other check passed, and the record check found the release run's figures equal to those that r7 recorded in ``runs/signoff.csv``, so the release run and the clean-checkout run judged the same layout to the same figures.

A release of over 10,000 cells leaves out the kit's extra DRC rules, and they are run on their own (``closure.rst``). The fill coupling estimate and the ``out_clk`` arcs of the Liberty views are open items of the project's own, outside the sign-off (``signoff/pending``).
