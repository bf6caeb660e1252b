# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

The design is **not signed off**. It has been taken to a routed, sealed and filled GDS, and the whole sign-off has run on it, all but two groups of DRC's extra rules, which had not finished when the run was stopped. Function, equivalence, LVS, the grid, static drop and most of timing pass; the misses are listed in `signoff/pending` and below. The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the whole sign-off run recorded in `runs/signoff_run.rst`, unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, `func` | 100 MHz at 1.08 V, 125 C, 0.3 ns setup uncertainty, 5% OCV | setup -0.773 ns at the slow corner (5 of 20 output bus bits), registers met; hold +0.087 ns at the fast corner | sign-off slack |
| `mbist` | 100 MHz | setup -0.773 ns (output bus) and -0.133 ns (`spi_cs_n`), hold +0.087 ns | sign-off slack |
| `scan_shift` | 25 MHz | setup +4.734 ns, hold +0.087 ns | sign-off slack |
| size | about 31,000 cells, `SCAN_WORDS` 2 to 4 | 20,083 logic cells at 4 words, 15,708 at 2; 33,487 placed with tree, repair and 1,035 diodes | `runs/rtl_freeze.rst` |
| swap to set clear | under 760 cycles | 726 cycles (`FIGURE scan_cycles`) | bench `+test=workload` |
| lost events at 100 Mevent/s | 0 | 0 (`FIGURE lost_events`) | bench `+test=workload` |
| outline | 1.7:1, 52% utilization at the first scan-inserted synthesis | die 2365 x 4021 um, core 1625 x 3277 um; 52% at the floorplan, 55.1% final | `checks/floorplan.tcl` |
| keep-out | 350 um, no cell, nothing below TopMetal1 | empty | `checks/floorplan.tcl` on the final database |
| static drop | 2% at 1.25 times peak (1.6% at peak) per rail | VDD 0.28%, VSS 0.22% at 48.6 mW | sign-off ir and power |
| current density | 70% of the EM limits at 1.25 times peak | pass | `checks/current_density` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | pass | `checks/tm2_spacing` |
| scan | one chain, 25 MHz | 4,789 flops, shift passes on the final netlist | `checks/scan_shift` |
| BIST | all nine macros, final netlist | pass, and an injected stuck bit fails | `checks/bist_netlist` |
| reset | no control output unknown | pass on RTL and final netlist | `checks/reset_x` |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off mutants, `runs/function.rst` |
| DRC | no marker | density on Metal1 and Metal2, TopVia2 and slits at the pad joins; two groups of the extra rules (fill rules among them) did not finish, so DRC has no complete verdict | sign-off drc |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` is not committed; make it a link to a scratch folder if the checkout is small.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with its checks; the early constraint run on that placement |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make route`, `make final`, `make views` | clock tree and routing, GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/` |
| `make signoff` | rebuilds the layout and runs the sign-off and the project's own scripts (hours) |
| `make model` | the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make checks`, `make checks-bad` | the project's own sign-off scripts on the final layout, and their bad inputs |

## Documents

- `doc/interface.rst`: pins, resets, windows, packets, SPI and registers
- `doc/plan.rst`: units, pipeline, memories, clocks, floorplan and grid, with the derivations
- `doc/constraints.rst`: clocks, port budgets and every timing exception
- `doc/models.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/`: the run table and the records of the runs that decided something

## Open

- Output bus setup at the slow corner (-0.773 ns): the output registers drive long scan links ahead of their hold delay chains. The chain must be ordered after the registers sit beside their pads.
- `spi_cs_n` setup in `mbist` (-0.133 ns), two port registers early against the mean clock arrival, 19 clock pins over 150 ps at the typical corner, and slew and load misses behind hold delay cells for want of a repair after hold fixing.
- DRC: Metal1 and Metal2 fill density, and TopVia2 spacing and slits in the pad supply joins.
- The final utilization is 55.1%, above the 52 +- 3% band that `checks/floorplan.tcl` holds, because the tree, hold repair, diodes and delay chains came after the floorplan.
- The sign-off counts the 50 signal ports, which are the kit's bond pads on TopMetal2, against the Metal5 top layer. This is listed as a fault of the tool, and `checks/floorplan.tcl` holds the routed wires to Metal1 to Metal5 in its place.
- The locked limits set `cells = 62000` as the planned size, which with the tool's ratio of 1.5 allows 93,000 cells. The requirements plan 31,000, so `signoff/kolyma_efc.toml` tightens `size_ratio` to 0.75, which holds synthesis to 46,500.
- Six mutants survive (`runs/function.rst`). Two of them show a gap in the bench: a `FILTER_MIN` write in the first five cycles of a scan.
- `make signoff` from a clean checkout has not been run end to end.
