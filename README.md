# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

The head is on its way to release 1.3, a power-recovery respin of release 1.2.1 from synthesis. Release 1.2's ECO is now in the source: `rtl/efc_clock_invert.sv` drives `out_clk`, the constraints generate `out_clk` inverted from `clk` with the duty allowance, and `tb/kolyma_efc_tb.sv` is release 1.2.1's testbench with the ECO's additions. The flow at this commit still builds release 1.1's output-bus chains, so `make signoff` is not yet meaningful here; the layouts below are rebuilt from their own commits.

This is release 1.2.1. Its layout is release 1.2's, which forwards `clk` inverted on `out_clk` so that the host captures each bus word half a period after it is launched, made as the ECO `bus_phase` on release 1.1's routed database (`runs/bus_phase.rst`). Release 1.2.1 changes only the ECO's testbench: the ECO's configuration runs the project's testbench with the ECO's additions (`eco/bus_phase_bench.patch`), which hold `out_data` and `out_valid` to the host's window at every rising `out_clk` edge, so the bench that counts at a release sees the phase of `out_clk` (`runs/release_1_2_1.rst`). One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit `ea88c89` (run r10) rebuilt release 1.1 and then the ECO, both byte-equal to run r9, and ran both sign-off configurations and the project's own scripts on both layouts. The picture is the ECO's layout.

The design is **not signed off**. Both sign-off runs of r10 printed SIGNOFF OPEN with only the routing top layer open, a fault of the tool that counts the 50 bond pads on TopMetal2 as signal routing (`signoff/pending`): `SIGNOFF OPEN kolyma_efc_bus_phase (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record`. The release bars (`signoff run signoff/kolyma_efc_bus_phase.toml --release` in the r10 checkout, 50 min) printed `SIGNOFF FAIL kolyma_efc_bus_phase (not signed off): 30 passed; failed: routing`, so they now fail on the tool's row alone, with mutants at 26 of 30 and 19 of 20 by the design's own bench and the record check equal to r9's figures (17 of 17). Every bus bit keeps at least 1.5 ns of setup at the slow corner and of hold at the fast corner with the allowance for a `clk` high time of 45% to 55%, where release 1.1 kept 0.543 ns and 0.327 ns. The rest is as release 1.1: the ECO changes no register, and its `[frozen]` check holds ports, pins, outline, placement, clock tree and logic to release 1.1 but for the 133 removed chain cells and the inverted `out_clk`.

The layouts of the releases are rebuilt by these commits, each with `make signoff` from a fresh clone. At this commit `make signoff` builds release 1.1 and the ECO of release 1.2.1.

| Release | Commit | Run | Record |
|---|---|---|---|
| 1.0 | `4b4a8ab` | r7 | `runs/release.rst` |
| 1.1 | `9938a25` | r8 | `runs/release_1_1.rst` |
| 1.2 | `77b5b1e` | r9 | `runs/release_1_2.rst` |
| 1.2.1 | `ea88c89` | r10 | `runs/release_1_2_1.rst` |

The RTL is frozen (`runs/rtl_freeze.rst`). Release 1.2's RTL change is the patch `eco/bus_phase.patch` and release 1.2.1's bench change is `eco/bus_phase_bench.patch`, which make applies to copies under `build/`. The project's `tb/` is unchanged.

## Targets and results

Figures are release 1.2.1's from run r10 (commit `ea88c89`, figures in `runs/signoff.csv` under `kolyma_efc_bus_phase`, equal to r9's) unless the source says otherwise.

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
| static drop | 2% at 1.25 times peak (1.6% at peak) per rail | VDD 0.260% (2.80 mV), VSS 0.238% (2.57 mV) at the peak of 49.46 mW; 0.325% and 0.297% at 1.25 times it | sign-off ir and power, `make grid` on r10 |
| current density | 70% of the EM limits at 1.25 times peak | pass, worst 40.7% of the 70% share (a Metal1 rail), 13.6% on vias (a TopVia2 cut of a south VSS join) | `checks/current_density` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | pass | `checks/tm2_spacing` |
| scan | one chain, 25 MHz | 4,789 flops, as many as the scan flops with scan enable live; shift passes on the ECO's netlist | `checks/scan_shift` |
| BIST | all nine macros, final netlist | pass in 6,163 cycles | `checks/bist_netlist` |
| reset | no control output unknown | pass on the ECO's netlist | `checks/reset_x` |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20, by the design's own bench alone | sign-off mutants |
| DRC | no marker | none in the main and density decks; the kit's extra rules (`make drc-extra FLOW_VARIANT=bus_phase`, 4 h 12 min) found none either, on e1's GDS, which `strmcmp` finds equal to r9's and r10's | sign-off drc, `make drc-extra` |
| density windows | every 800 um window: Activ 25% to 65%, Metal1 to Metal5 25% to 75% | all within; lowest Metal3 25.13% (release 1.1: 25.16%), Activ 25.90%, Metal4 26.97%, Metal2 27.08% | `make density-windows` on r10's GDS |
| LVS | clean | 25 of 25 | sign-off lvs |
| views | each view's ports match the pin table, `out_clk` arcs (now negative unate) within 10 ps of STA | pass | `checks/view_ports` in `make checks-bus-phase` |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` is not committed; make it a link to a scratch folder if the checkout is small.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with its checks; the early constraint run on that placement; `bus_phase_tb` on the RTL and both benches with an `out_clk` that is not inverted (`bus-bench`, `bus-bench-bad`) |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make route`, `make eco`, `make final`, `make views` | clock tree and routing, the three scripted ECO rounds on the routed database (repairs, the `out_clk` branch sized from one-corner bus timing, loads), GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) under `build/` |
| `make signoff` | builds the layout from the RTL, runs sign-off and the project's own scripts on it, and the bus benches (about 2 hours; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) |
| `make bus-bench`, `make bus-bench-bad` | `bus_phase_tb` (the host's window at every rising `out_clk` edge over a `clk` high time of 45% to 55%) on the RTL; it and the project's testbench must both fail with an `out_clk` that is not inverted |
| `make bus-window` | each bus bit's slack and the stable window at the pins, at each corner, on a sign-off run |
| `make power-tables`, `make power-estimate` | the power check's figures by class, the clock tree by kind and stage and the hold cells by endpoint class and stage; the workload's power on a stage database before detailed routing |
| `make activity` | each register group's enable duty and each macro port's accesses in the workload (`sim/enable_duty.py`) |
| `make grid`, `make endpoints`, `make fill-coupling` | reports of a whole sign-off run: the grid at the workload, the ten worst endpoints of each mode, and the fill's coupling on the 50 worst paths of each mode |
| `make density-windows`, `make density-windows-bad` | the lowest and highest 800 um density window of Activ and Metal1 to Metal5 in the filled GDS, placed as the kit's density deck places them; the unfilled GDS and a missing file must fail |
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
- Release 1.2 itself (commit `77b5b1e`) keeps its release-bar mutant miss (25 of 30), because the bench that counted then could not tell the phase of `out_clk`. Release 1.2.1 has the same layout and mends it with the ECO's bench patch.
- The lowest Metal3 density window of the ECO's filled GDS holds 25.13% against the 25% minimum, from (800, 1600) to (1600, 2400) (`make density-windows` on r10). A change to the fill keep-out must be judged there first.
- The metal fill is in no sign-off slack, since sign-off times the database. `make fill-coupling` estimates it on the 50 worst paths of each mode: setup at the slow corner keeps 0.371 ns of its 0.374 ns with the fill that the GDS draws (0.114 ns with fill beside every segment, at `bist_pass`), and hold at the fast corner keeps 0.145 ns (0.098 ns with fill on the capture clock alone); no path has a negative bound (`runs/fill_coupling.rst`).
- Five mutants survive, and none of them can change an output within the specification (`runs/function.rst`). A trial twelfth bench run with every `FILTER_MIN` value in back-to-back windows did not reach them and was not added (`runs/release_1_2_1.rst`).
- The tree stage's hold repair, with both corners loaded, still chases the sensor inputs at -3.1 ns where the fast corner alone reads -0.6 ns, and adds about 780 hold buffers. The ECO of release 1.1 takes back what the extracted layout does not need (`runs/hold_buffers.rst`). The ECO of release 1.2 leaves them as they are.
- `eco/bus_phase.tcl` traces the bus chains with a copy of the loop in `flow/eco.tcl`, so that release 1.1's flow stays as it was.
