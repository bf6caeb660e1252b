# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

This is release 1.2. It forwards `clk` inverted on `out_clk`, so that the host captures each bus word half a period after it is launched, and it was made as the ECO `bus_phase` on release 1.1's routed database (`runs/bus_phase.rst`). One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit `77b5b1e` (run r9, `runs/release_1_2.rst`) rebuilt release 1.1 from its unchanged RTL, constraints and flow, then the ECO, and ran both sign-off configurations and the project's own scripts on both layouts. Release 1.1's layout came out byte-equal to that of run r8. The picture is release 1.2's layout.

The design is **not signed off**. The ECO's sign-off printed `SIGNOFF OPEN kolyma_efc_bus_phase (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record`, and the only item open is the routing top layer, a fault of the tool that counts the 50 bond pads on TopMetal2 as signal routing (`signoff/pending`; run again with signoff 1.6d, which still counts them). Every bus bit now keeps at least 1.5 ns of setup at the slow corner and of hold at the fast corner with the allowance for a `clk` high time of 45% to 55%, where release 1.1 kept 0.543 ns and 0.327 ns. The rest is as release 1.1: the ECO changes no register, and its `[frozen]` check holds ports, pins, outline, placement, clock tree and logic to release 1.1 but for the 133 removed chain cells and the inverted `out_clk`. The release bars (`signoff run --release` on the ECO's configuration in the r9 checkout, 47 min) printed `SIGNOFF FAIL kolyma_efc_bus_phase (not signed off): 29 passed; failed: mutants, routing`, with the record check equal to r9's figures (17 of 17). Besides the tool's row, the release bars count mutants against the design's own bench alone, and the locked bench cannot tell the phase of `out_clk`, so the mutant that undoes the inversion survives there (25 of 30 against 26 asked); the ECO's own bench catches it, and the whole run counts 26 of 30 (see Open).

`make signoff` still builds release 1.1 (run r8, commit `9938a25`, `runs/release_1_1.rst`), whose RTL, constraints and flow are unchanged; release 1.0 is rebuilt by commit `4b4a8ab` (run r7). The RTL is frozen (`runs/rtl_freeze.rst`), and release 1.2's RTL change is the patch `eco/bus_phase.patch`, which make applies to a copy under `build/`.

## Targets and results

Figures are release 1.2's from run r9 (commit `77b5b1e`, figures in `runs/signoff.csv` under `kolyma_efc_bus_phase`) unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, `func` | 100 MHz at 1.08 V, 125 C, 0.3 ns setup uncertainty, 5% OCV | setup +0.374 ns at the slow corner, hold +0.145 ns at the fast corner | sign-off slack |
| `mbist` | 100 MHz | setup +0.374 ns, hold +0.145 ns | sign-off slack |
| `scan_shift` | 25 MHz | setup +5.278 ns, hold +0.145 ns | sign-off slack |
| release margins | setup at least +0.30 ns (slow) in `func` and `mbist`, hold at least +0.10 ns (fast) in every mode | met (the two rows above) | sign-off slack |
| output bus | 4.0 ns setup and 1.0 ns hold at the host, `clk` 45% to 55% high; release 1.2 asks 1.5 ns of setup (slow) and of hold (fast) a bit with 0.5 ns of duty allowance | worst bit +1.806 ns setup (`out_data[7]`, slow), +1.928 ns hold (`out_data[14]`, fast); hold at the slow corner +0.439 ns, setup at the fast corner +0.903 ns | sign-off slack, `make bus-phase-window` |
| bus at the pins | stable window around each rising `out_clk` edge | slow 6.61 ns before and 1.99 ns after, fast 5.70 ns and 3.48 ns, at 50% duty | `make bus-phase-window`, Kolyma-EFC interface (Pin timing) |
| ECO | `[frozen]` against release 1.1 (ports, pins, pin order, outline, placement, clock tree, logic) and equivalence with the patched RTL | both pass; 4 cells added, 133 removed, none moved or resized, 156 nets rerouted | sign-off frozen, equiv |
| fill | with the drawn fill, setup at least +0.10 ns, hold at least +0.05 ns, one-sided hold at least 0 | setup +0.371 ns, hold +0.145 ns, one-sided hold +0.098 ns; bound +0.114 ns setup and +0.128 ns hold, no path with a negative bound (50 endpoints a mode) | `make bus-phase-reports` |
| port registers | within 0.5 ns of the mean clock arrival | 0.453 ns at worst (SPI registers in the test modes) | sign-off clocks |
| slew, load, fanout | Liberty limits | no miss at any corner in any mode | sign-off electrical |
| size | about 31,000 cells, synthesis up to 1.5 times that | 20,010 logic cells (21,714 synthesized from the patched RTL); 33,383 placed | sign-off size |
| swap to set clear | under 760 cycles | 726 cycles (`FIGURE scan_cycles`) | bench `+test=workload` |
| lost events at 100 Mevent/s | 0 | 0 (`FIGURE lost_events`) | bench `+test=workload` |
| outline | 1.7:1, 52% starting utilization, die at most 9,510,000 um2 | die 2365 x 4021 um (9,509,665 um2), core 1625 x 3277 um | sign-off goals, `checks/floorplan.tcl` |
| keep-out | 350 um, no cell, nothing below TopMetal1 | empty in the database and in the filled GDS | `checks/floorplan.tcl`, `checks/keepout_gds` |
| static drop | 2% at 1.25 times peak (1.6% at peak) per rail | VDD 0.260% (2.80 mV), VSS 0.238% (2.57 mV) at the peak of 49.46 mW; 0.325% and 0.297% at 1.25 times it | sign-off ir and power, `make bus-phase-reports` |
| current density | 70% of the EM limits at 1.25 times peak | pass, worst 40.7% of the 70% share (a Metal1 rail), 13.6% on vias (a TopVia2 cut of a south VSS join) | `checks/current_density` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | pass | `checks/tm2_spacing` |
| scan | one chain, 25 MHz | 4,789 flops, as many as the scan flops with scan enable live; shift passes on the ECO's netlist | `checks/scan_shift` |
| BIST | all nine macros, final netlist | pass in 6,163 cycles | `checks/bist_netlist` |
| reset | no control output unknown | pass on the ECO's netlist | `checks/reset_x` |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off mutants |
| DRC | no marker | none in the main and density decks; the kit's extra rules (`make drc-extra FLOW_VARIANT=bus_phase`, 4 h 12 min) found none either, on e1's GDS, which `strmcmp` finds equal to r9's | sign-off drc, `make drc-extra` |
| LVS | clean | 25 of 25 | sign-off lvs |
| views | each view's ports match the pin table, `out_clk` arcs (now negative unate) within 10 ps of STA | pass | `checks/view_ports` in `make checks-bus-phase` |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` is not committed; make it a link to a scratch folder if the checkout is small.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with its checks; the early constraint run on that placement; lock, design and bench of the ECO's patched copy with its own bench and bad case |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make route`, `make eco`, `make final`, `make views` | clock tree and routing, the three scripted ECO rounds on the routed database, GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) under `build/` |
| `make signoff` | rebuilds release 1.1's layout, then the ECO, and runs both sign-off configurations and the project's own scripts on both layouts (about 3 hours; `SIGNOFF_FLAGS=--record` records the figures of both) |
| `make bus-phase` | the ECO alone on release 1.1's final database: the patched copy, its synthesis, two ECO rounds, fill, GDS and views (`build/flow/views_bus_phase`) |
| `make checks-bus-phase` | the project's own scripts on the ECO's layout and netlist, the ECO's bench on both RTLs (`bus-phase-bench`, `bus-phase-bench-bad`) and the bad masters (`bus-phase-bad-master`) |
| `make bus-phase-window`, `make bus-phase-reports` | each bus bit's slack and the window at the pins per corner; grid, endpoint and fill reports of the ECO's sign-off run |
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

- The routing top layer stays open as a fault of the tool (`tool:` rows of both configurations in `signoff/pending`). The check counts the 50 signal ports, which are the kit's bond pads on TopMetal2, as routing above Metal5. `checks/floorplan.tcl` (routing group) holds every routed signal wire to Metal1 to Metal5 on both final databases in `make signoff`, and fails on its bad case. This row is why a clean run ends in SIGNOFF OPEN and not SIGNOFF PASS, and why the release run fails.
- Release 1.1, which `make signoff` still builds, keeps its output bus miss: 0.543 ns of setup at the slow corner against 1.0 ns (row `bus-setup`, narrowed to release 1.1). Release 1.2 replaces that bus timing.
- Release 1.2's smallest bus slack is hold at the slow corner, 0.439 ns. The clock path above the bus subtree carries the rising edge of `clk` to the data and the falling edge to `out_clk`, and the `clk` input pad passes the falling edge about 0.66 ns later at the slow corner, which the plan had not counted (`runs/bus_phase.rst`).
- Under the release bars, mutants count the design's own bench alone, which is the locked testbench. It captures the bus at each rising `out_clk` edge in either phase, so the mutant that feeds `u_core.u_out_clock.u_cell` with `clk` inverted (`out_clk` in phase again) survives, and the release run counts 25 of 30 against the 26 asked. `bus_phase_tb` catches that mutant, and the whole run of r9, which counts the ECO's bench, gives 26 of 30. The locked testbench is not the project's to change, so this stays a release-bar miss of release 1.2.
- The metal fill is in no sign-off slack, since sign-off times the database. `make fill-coupling` estimates it on the 50 worst paths of each mode: setup at the slow corner keeps 0.371 ns of its 0.374 ns with the fill that the GDS draws (0.114 ns with fill beside every segment, at `bist_pass`), and hold at the fast corner keeps 0.145 ns (0.098 ns with fill on the capture clock alone); no path has a negative bound (`runs/fill_coupling.rst`).
- Five mutants survive, and none of them can change an output within the specification (`runs/function.rst`).
- The tree stage's hold repair, with both corners loaded, still chases the sensor inputs at -3.1 ns where the fast corner alone reads -0.6 ns, and adds about 780 hold buffers. The ECO of release 1.1 takes back what the extracted layout does not need (`runs/hold_buffers.rst`). The ECO of release 1.2 leaves them as they are.
- `eco/bus_phase.tcl` traces the bus chains with a copy of the loop in `flow/eco.tcl`, so that release 1.1's flow stays as it was.
