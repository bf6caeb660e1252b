# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

This is release 1.1. Its layout was built from a fresh clone of commit `9938a25` by one `make signoff` (run r8, `runs/release_1_1.rst`), which gave the sealed and filled GDS, the hand-off views, the whole sign-off and the test simulations on the final netlist. The grid reports, the endpoint tables and the fill estimate were made from that run. Release 1.1 keeps the RTL, floorplan and pad ring of release 1.0 and recovers the timing margin that the metal fill took: setup at the slow corner is +0.374 ns where release 1.0 had +0.166 ns, hold at the fast corner +0.145 ns where it had +0.060 ns, and the fill estimate keeps both. The design is **not signed off**. The run printed `SIGNOFF OPEN kolyma_efc (not signed off): 28 passed; open: routing`, and the only sign-off item open is the routing top layer, a fault of the tool that counts the 50 bond pads on TopMetal2 as signal routing (`signoff/pending`). Every script of `make checks` and `make check-views` passed. The output bus keeps 0.543 ns of setup against the 1.0 ns asked for this release (see Open). The release bars (`signoff run --release`) printed `SIGNOFF FAIL kolyma_efc (not signed off): 29 passed; failed: routing`, with the record check equal to r8's figures (17 of 17) and that same row as the only failure, since the release bars fail every open item on the same layout. Release 1.0 is rebuilt by commit `4b4a8ab` (run r7, `runs/closure.rst`, `runs/release.rst`). The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from run r8 (commit `9938a25`, figures in `runs/signoff.csv`) unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, `func` | 100 MHz at 1.08 V, 125 C, 0.3 ns setup uncertainty, 5% OCV | setup +0.374 ns at the slow corner, hold +0.145 ns at the fast corner | sign-off slack |
| `mbist` | 100 MHz | setup +0.374 ns, hold +0.145 ns | sign-off slack |
| `scan_shift` | 25 MHz | setup +5.278 ns, hold +0.145 ns | sign-off slack |
| release 1.1 margins | setup at least +0.30 ns (slow), hold at least +0.10 ns (fast), in every mode | met (the two rows above) | sign-off slack |
| output bus | 4.0 ns setup and 1.0 ns hold at the host; release 1.1 asked 1.0 ns and 0.3 ns of slack a bit | worst bit +0.543 ns setup (slow), +0.327 ns hold (fast); setup target missed | sign-off slack, `runs/output_bus.rst` |
| fill | with the drawn fill, setup at least +0.10 ns, hold at least +0.05 ns, one-sided hold at least 0 | setup +0.371 ns, hold +0.143 ns, one-sided hold +0.101 ns; bound +0.114 ns setup and +0.131 ns hold, no path with a negative bound (50 endpoints a mode) | `make fill-coupling` |
| port registers | within 0.5 ns of the mean clock arrival | 0.453 ns at worst (SPI registers in the test modes), 0.230 ns in `func` | sign-off clocks |
| slew, load, fanout | Liberty limits | no miss at any corner in any mode | sign-off electrical |
| size | about 31,000 cells, synthesis up to 1.5 times that | 20,083 logic cells (21,800 in the sign-off's count); 33,512 placed with tree, repair and diodes | sign-off size |
| swap to set clear | under 760 cycles | 726 cycles (`FIGURE scan_cycles`) | bench `+test=workload` |
| lost events at 100 Mevent/s | 0 | 0 (`FIGURE lost_events`) | bench `+test=workload` |
| outline | 1.7:1, 52% starting utilization, die at most 9,510,000 um2 | die 2365 x 4021 um (9,509,665 um2), core 1625 x 3277 um; 52.0% at the frozen cell area, 55.1% with every placed cell | sign-off goals, `checks/floorplan.tcl` |
| keep-out | 350 um, no cell, nothing below TopMetal1 | empty in the database and in the filled GDS | `checks/floorplan.tcl`, `checks/keepout_gds` |
| static drop | 2% at 1.25 times peak (1.6% at peak) per rail | VDD 0.260% (2.80 mV), VSS 0.238% (2.57 mV) at the peak of 49.44 mW; 0.324% and 0.297% at 1.25 times it | sign-off ir and power, `make grid` |
| current density | 70% of the EM limits at 1.25 times peak | pass, worst 40.7% of the 70% share (a Metal1 rail), 13.6% on vias (a TopVia2 cut of a south VSS join) | `checks/current_density`, `make grid` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | pass | `checks/tm2_spacing` |
| scan | one chain, 25 MHz | 4,789 flops, as many as the scan flops with scan enable live; shift passes on the final netlist | `checks/scan_shift` |
| BIST | all nine macros, final netlist | pass in 6,163 cycles, and an injected stuck bit fails | `checks/bist_netlist` |
| reset | no control output unknown | pass on RTL and final netlist | `checks/reset_x` |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off mutants, `runs/function.rst` |
| DRC | no marker | none in the main and density decks (r8); the kit's extra rules were run on release 1.0's layout, not on this one | sign-off drc |
| LVS | clean | 25 of 25 | sign-off lvs |
| views | each view's ports match the pin table, `out_clk` arcs within 10 ps of STA | pass | `make check-views` |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` is not committed; make it a link to a scratch folder if the checkout is small.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with its checks; the early constraint run on that placement |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make route`, `make eco`, `make final`, `make views` | clock tree and routing, the three scripted ECO rounds on the routed database, GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) under `build/` |
| `make signoff` | rebuilds the layout and runs the sign-off and the project's own scripts (about 2 hours; `SIGNOFF_FLAGS=--record` records the figures) |
| `make grid`, `make endpoints`, `make fill-coupling` | reports of a whole sign-off run: the grid at the workload, the ten worst endpoints of each mode, and the fill's coupling on the 50 worst paths of each mode |
| `make check-views` | opens each hand-off view in a tool session of its own, compares its ports with the pin table and the `out_clk` arcs of each Liberty model with STA |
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
- The output bus keeps 0.543 ns of setup at the slow corner against the 1.0 ns that this release aimed for, with 0.327 ns of hold at the fast corner against 0.3 ns (row `bus-setup` in `signoff/pending`). Both slacks share the host's 5 ns window, and the pads' rise and fall difference and the 2.65 times longer register-to-pad delay at the slow corner leave about 0.9 ns for the two. The chains keep the hold target (`runs/output_bus.rst`).
- The metal fill is in no sign-off slack, since sign-off times the database. `make fill-coupling` on r8 estimates it on the 50 worst paths of each mode: setup at the slow corner keeps 0.371 ns of its 0.374 ns with the fill that the GDS draws (0.114 ns with fill beside every segment, at `bist_pass`), and hold at the fast corner keeps 0.143 ns of 0.145 ns (0.101 ns with fill on the capture clock alone); no path has a negative bound (`runs/fill_coupling.rst`).
- Five mutants survive, and none of them can change an output within the specification (`runs/function.rst`).
- The tree stage's hold repair, with both corners loaded, still chases the sensor inputs at -3.1 ns where the fast corner alone reads -0.6 ns, and adds about 780 hold buffers. The ECO takes back what the extracted layout does not need, but it can only take a cell down to `sg13g2_buf_1`, because removing a buffer breaks the incremental global route (`runs/hold_buffers.rst`).
- Closed since release 1.0: the fill coupling (now within half of every margin), the `out_clk` arcs of the Liberty views (`make check-views` passes), the hold margin and the hold chain on `window_cycles`, the chain length in `checks/scan_shift`, and the interface's cycle for `FILTER_MIN`.
