# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

The design is **not signed off**. It has been taken to a routed, sealed and filled GDS, and the whole sign-off has run on it in every mode at every corner, with the kit's extra DRC rules left out as at a release (see Open). Function, equivalence, crossings, setup and hold in every mode and corner, port skew, clock slew, antennas, the grid, static drop, DRC and LVS pass. The run printed SIGNOFF OPEN: every failure stands in `signoff/pending`. Two register outputs are over their 300 fF load limit, and the routing check counts the bond pads on TopMetal2 against the Metal5 top layer, which is a fault of the tool. The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the whole sign-off run recorded in `runs/second_pass.rst` (run r5, whose figures are in `runs/signoff.csv`), unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, `func` | 100 MHz at 1.08 V, 125 C, 0.3 ns setup uncertainty, 5% OCV | setup +0.166 ns at the slow corner, hold +0.060 ns at the fast corner | sign-off slack |
| `mbist` | 100 MHz | setup +0.166 ns, hold +0.060 ns | sign-off slack |
| `scan_shift` | 25 MHz | setup +5.374 ns, hold +0.060 ns | sign-off slack |
| port registers | within 0.5 ns of the mean clock arrival | 0.473 ns at worst | sign-off clocks |
| size | about 31,000 cells, `SCAN_WORDS` 2 to 4 | 20,083 logic cells at 4 words, 15,708 at 2; 33,581 placed with tree, repair and diodes | `runs/rtl_freeze.rst`, sign-off |
| swap to set clear | under 760 cycles | 726 cycles (`FIGURE scan_cycles`) | bench `+test=workload` |
| lost events at 100 Mevent/s | 0 | 0 (`FIGURE lost_events`) | bench `+test=workload` |
| outline | 1.7:1, 52% starting utilization | die 2365 x 4021 um, core 1625 x 3277 um; 52.0% at the frozen cell area, 55.2% with every placed cell | `checks/floorplan.tcl` |
| keep-out | 350 um, no cell, nothing below TopMetal1 | empty | `checks/floorplan.tcl` on the final database |
| static drop | 2% at 1.25 times peak (1.6% at peak) per rail | VDD 0.256% (2.77 mV), VSS 0.248% (2.68 mV) at 49.3 mW | sign-off ir and power |
| current density | 70% of the EM limits at 1.25 times peak | pass, worst 13.6% of the limit share (a TopVia2 cut of a south VSS pad join) | `checks/current_density` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | pass | `checks/tm2_spacing` |
| scan | one chain, 25 MHz | 4,789 flops, shift passes on the final netlist | `checks/scan_shift` |
| BIST | all nine macros, final netlist | pass, and an injected stuck bit fails | `checks/bist_netlist` |
| reset | no control output unknown | pass on RTL and final netlist | `checks/reset_x` |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off mutants, `runs/function.rst` |
| DRC | no marker | none in the main and density decks; the extra rules not run | sign-off drc |
| LVS | clean | 25 of 25 | sign-off lvs |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` is not committed; make it a link to a scratch folder if the checkout is small.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with its checks; the early constraint run on that placement |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make route`, `make eco`, `make final`, `make views` | clock tree and routing, the two scripted ECO rounds on the routed database, GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/` |
| `make signoff` | rebuilds the layout and runs the sign-off and the project's own scripts (hours) |
| `make model` | the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make checks`, `make checks-bad` | the project's own sign-off scripts on the final layout, and their bad inputs |

## Documents

- `doc/interface.rst`: pins, resets, windows, packets, SPI and registers
- `doc/plan.rst`: units, pipeline, memories, clocks, floorplan and grid, with the derivations
- `doc/constraints.rst`: clocks, port budgets and every timing exception
- `doc/integration.rst`: pad ring and bond pads, supplies, board and tester timing, resets and modes, production test, keep-out, hand-off views and what is open
- `doc/models.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/`: the run table and the records of the runs that decided something

## Open

- Two register outputs (`u_core.u_bank1.g_macro[2].read_word[20]` and `read_word[4]`) drive 337 and 312 fF at the slow corner against 300 fF. The ECO upsizes drivers from its own extraction, made before its rerouting, where these nets read under the limit.
- The sign-off counts the 50 signal ports, which are the kit's bond pads on TopMetal2, against the Metal5 top layer. This is listed as a fault of the tool (`tool:` in `signoff/pending`), and `checks/floorplan.tcl` holds the routed wires to Metal1 to Metal5 in its place.
- The kit's extra DRC rules are not run. Their front-end and latch-up groups (`LU.c`) ran for over 90 minutes on this die without finishing, so the whole runs set `extra_rules = false`, as a release run does over 10,000 cells. The fill rules among them were run from a scratch copy on the fill (`runs/fill_density.rst`); the rest of the front-end and latch-up rules have not been judged.
- Sign-off timing reads the database, which holds no fill, and the metal fill now lies 0.5 um from signal wires. Its coupling is in no slack figure.
- Six mutants survive (`runs/function.rst`). Two of them show a gap in the bench: a `FILTER_MIN` write in the first five cycles of a scan.
- `make signoff` from a clean checkout has not been run end to end; each stage has been run by its own target.
