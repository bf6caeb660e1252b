# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

This is release 1.0. Its layout was rebuilt from a fresh clone of commit `4b4a8ab` by one `make signoff` (run r7, `runs/closure.rst`), which gave the sealed and filled GDS, the whole sign-off and the test simulations on the final netlist. The grid reports, the endpoint tables and the fill estimate were made from that run, and the hand-off views were built again on the same database after a fix of the fast corner's scaling, which leaves the layout unchanged (`runs/views.rst`). The design is **not signed off**. The run printed SIGNOFF OPEN: 28 checks passed, and the only sign-off item open is the routing top layer, a fault of the tool that counts the 50 bond pads on TopMetal2 as signal routing (`signoff/pending`). Every script of `make checks` passed. The fill coupling estimate and the `out_clk` arcs of the Liberty views stay open (see Open). The release bars (`signoff run --release`, `runs/release.rst`) printed SIGNOFF FAIL on the same layout, with 29 checks passed, the record check equal to r7's figures, and that same row as the only failure, since the release bars fail every open item. The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from run r7 (commit `4b4a8ab`, figures in `runs/signoff.csv`) unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, `func` | 100 MHz at 1.08 V, 125 C, 0.3 ns setup uncertainty, 5% OCV | setup +0.166 ns at the slow corner, hold +0.060 ns at the fast corner | sign-off slack |
| `mbist` | 100 MHz | setup +0.166 ns, hold +0.060 ns | sign-off slack |
| `scan_shift` | 25 MHz | setup +5.374 ns, hold +0.060 ns | sign-off slack |
| port registers | within 0.5 ns of the mean clock arrival | 0.474 ns at worst | sign-off clocks |
| slew, load, fanout | Liberty limits | no miss at any corner in any mode | sign-off electrical |
| size | about 31,000 cells, synthesis up to 1.5 times that | 20,083 logic cells (21,800 in the sign-off's count); 33,576 placed with tree, repair and diodes | sign-off size |
| swap to set clear | under 760 cycles | 726 cycles (`FIGURE scan_cycles`) | bench `+test=workload` |
| lost events at 100 Mevent/s | 0 | 0 (`FIGURE lost_events`) | bench `+test=workload` |
| outline | 1.7:1, 52% starting utilization, die at most 9,510,000 um2 | die 2365 x 4021 um (9,509,665 um2), core 1625 x 3277 um; 52.0% at the frozen cell area, 55.2% with every placed cell | sign-off goals, `checks/floorplan.tcl` |
| keep-out | 350 um, no cell, nothing below TopMetal1 | empty in the database and in the filled GDS | `checks/floorplan.tcl`, `checks/keepout_gds` |
| static drop | 2% at 1.25 times peak (1.6% at peak) per rail | VDD 0.256% (2.77 mV), VSS 0.248% (2.68 mV) at the peak of 49.27 mW; 0.320% and 0.311% at 1.25 times it | sign-off ir and power, `make grid` |
| current density | 70% of the EM limits at 1.25 times peak | pass, worst 39.3% of the 70% share (a Metal1 rail), 13.6% on vias (a TopVia2 cut of a south VSS join) | `checks/current_density`, `make grid` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | pass | `checks/tm2_spacing` |
| scan | one chain, 25 MHz | 4,789 flops, shift passes on the final netlist | `checks/scan_shift` |
| BIST | all nine macros, final netlist | pass in 6,163 cycles, and an injected stuck bit fails | `checks/bist_netlist` |
| reset | no control output unknown | pass on RTL and final netlist | `checks/reset_x` |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off mutants, `runs/function.rst` |
| DRC | no marker | none in the main and density decks (r7), and none in the extra rules, run on their own on the same layout | sign-off drc |
| LVS | clean | 25 of 25 | sign-off lvs |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` is not committed; make it a link to a scratch folder if the checkout is small.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with its checks; the early constraint run on that placement |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make route`, `make eco`, `make final`, `make views` | clock tree and routing, the three scripted ECO rounds on the routed database, GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) under `build/` |
| `make signoff` | rebuilds the layout and runs the sign-off and the project's own scripts (about 2 hours; `SIGNOFF_FLAGS=--record` records the figures) |
| `make grid`, `make endpoints`, `make fill-coupling` | reports of a whole sign-off run: the grid at the workload, the ten worst endpoints of each mode, and the fill's coupling on the worst paths |
| `make check-views` | opens each hand-off view in a tool session of its own and compares its ports with the pin table |
| `make drc-extra` | the kit's extra DRC rules alone, which the whole runs leave out (over four hours) |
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

- The routing top layer stays open as a fault of the tool (`tool:` in `signoff/pending`). The check counts the 50 signal ports, which are the kit's bond pads on TopMetal2, as routing above Metal5. `checks/floorplan.tcl` (routing group) holds every routed signal wire to Metal1 to Metal5 on the final database in `make signoff`, and fails on its bad case. This row is why a clean run ends in SIGNOFF OPEN and not SIGNOFF PASS, and why the release run fails.
- The metal fill is in no slack figure, since sign-off times the database, which holds no fill. `make fill-coupling` bounds its effect on the 20 worst paths of each mode of r7: setup at the slow corner falls from +0.166 ns to -0.142 ns with the fill that the GDS has within 2.5 um of a wire (-0.364 ns with fill beside every segment), and hold at the fast corner loses up to 0.068 ns when fill sits on the capture clock alone. No fill spacing alone keeps both margins with the density deck clean, and a buffer on the scan branch of the output registers did not help the worst bit (`runs/fill_coupling.rst`). A buffer at each output register whose delay chain lies far from it is the fix proposed, and it has not been made. The row stands in `signoff/pending`.
- `make check-views` fails on the three Liberty views: `out_clk`'s arcs are related to `out_clk` itself, since the forwarded clock is defined on that port, and a reader drops them. The mode SDC files define `out_clk` at the pin (`signoff/pending`, row `check-views`).
- Five mutants survive, and none of them can change an output within the specification (`runs/function.rst`).
- Closed since r5: the two register outputs over 300 fF (a third ECO round judges loads on the rerouted result, with a margin on the drivers whose limit is 300 fF), the fill that reached 0.23 um into the keep-out, the mutant that showed a gap in the bench, the clean-checkout run, and the kit's extra DRC rules, which the whole runs leave out as a release run does over 10,000 cells and which, run on their own on the release layout, finished after 4 hours 16 minutes with no marker (`runs/closure.rst`).
