# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

This is release 1.3.1. Release 1.3 is a respin of release 1.2.1 from synthesis that takes the workload power from 49.46 mW to 29.00 mW at the slow corner, on the same outline, pads, floorplan bands, macro placement and grid. Release 1.2's ECO is now in the source: `rtl/efc_clock_invert.sv` drives `out_clk`, the constraints generate `out_clk` inverted from `clk` with the duty allowance, the clock stage hangs the inverter and a delay branch on the bus subtree, and the ECO stage sizes the branch. The RTL gates the clock of every register group of 8 bits or more that idles in most of the workload (45 new gates, 52 in all), and the scanner writes zero only behind a word that held a set bit (`runs/rtl_freeze.rst`, Release 1.3). The tree builder now takes `sg13g2_buf_8` where it took `sg13g2_buf_16`, hold is repaired with each mode's case analysis in turn, the scan chain is stitched by clock gate, and a last ECO step repairs setup in `func` with the slow corner alone loaded (Kolyma-EFC design plan, Power recovery; `runs/power.rst`; `runs/release_1_3.rst`). Release 1.3's layout (run r12) failed sign-off's clocks check on the port registers. Release 1.3.1 is a new layout of the same RTL whose clock stage hangs the sensor's input registers on a subtree of their own, taps each test-mode clock multiplexer where its port registers meet the mean of `clk`, and gives the `spi_miso` register a multiplexer of its own, and whose ECO buffers a pad's core side over its slew margin (`runs/release_1_3_1.rst`). One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit `4d9d3b3` (run r14) built the layout and ran sign-off and the project's own scripts on it.

The design is **not signed off**. Run r14 printed `SIGNOFF OPEN kolyma_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults`, and its release bars (`signoff run signoff/kolyma_efc.toml --release`, run in the r14 checkout beside the recording run, 46 min 49 s) printed `SIGNOFF FAIL kolyma_efc (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults`, with mutants at 27 of 30 and 19 of 20 by the design's own bench and the record check 17 of 17 against r14's figures. The routing top layer is a fault of the tool that counts the 50 bond pads on TopMetal2 as signal routing (`signoff/pending`); it is the only row open or failed. Release 1.3.1 meets its power targets (29.02 mW against 42.0 mW, clock tree 7.28 mW against 11.0 mW) and every timing, test and supply margin of release 1.2.1 but one: setup in `mbist` is +0.158 ns at the `spi_miso` output against +0.30 ns. The final database holds 723 hold cells against the 700 asked. Both are in the Open list.

The layouts of the earlier releases are rebuilt by their commits. The lock now holds release 1.2.1's patched testbench, so `make signoff` at those commits fails its lock check (`signoff lock` at `ce11594`: `LOCK FAIL`, `tb/kolyma_efc_tb.sv` changed), and their verdicts are the ones recorded then. Their layouts were shown byte-equal on rebuild by the final database's sha256 and `strmcmp` of the filled GDS: release 1.1 by r9 and r10 against r8, release 1.2 by r10 against r9. Release 1.0 was not rebuilt after r7.

| Release | Commit | Run | Recorded verdict | Rebuilt byte-equal | Record |
|---|---|---|---|---|---|
| 1.0 | `4b4a8ab` | r7 | SIGNOFF OPEN, 28 passed, only the routing row | not rebuilt | `runs/release.rst` |
| 1.1 | `9938a25` | r8 | SIGNOFF OPEN, 28 passed, only the routing row | r9, r10 | `runs/release_1_1.rst` |
| 1.2 | `77b5b1e` | r9 | SIGNOFF OPEN, 29 passed, only the routing row | r10 | `runs/release_1_2.rst` |
| 1.2.1 | `ea88c89` | r10 | SIGNOFF OPEN, 29 passed, only the routing row | same layout as 1.2 | `runs/release_1_2_1.rst` |
| 1.3 | `06f7fda` | r12 | SIGNOFF FAIL, 27 passed, failed clocks (port registers), open routing | not rebuilt | `runs/release_1_3.rst` |
| 1.3.1 | `4d9d3b3` | r14 | SIGNOFF OPEN, 28 passed, only the routing row | | `runs/release_1_3_1.rst` |

## Targets and results

Figures are release 1.3.1's from run r14 (commit `4d9d3b3`, recorded in `runs/signoff.csv`), beside release 1.2.1's from run r10, unless the source says otherwise. Release 1.3's figures (run r12) are in `runs/release_1_3.rst` and `runs/release_1_3_1.rst`.

| Target | Specification | Release 1.3.1 (r14) | Release 1.2.1 (r10) | Source |
|---|---|---|---|---|
| workload power | at most 42.0 mW at the slow corner | **29.02 mW** | 49.46 mW | sign-off power |
| clock tree class | at most 11.0 mW | **7.28 mW** (1,762 cells) | 16.97 mW (1,686 cells) | sign-off power, `make power-tables` |
| other classes | | sequential 7.97, macros 6.09, pads 6.23, combinational 1.45 mW | 12.10, 12.61, 6.22, 1.55 mW | sign-off power |
| hold cells in the final database | at most 700 | **723 `hold*`, missed**, and the branch's four delay cells | 1,350 `hold*` and three | `make power-tables` |
| core clock, `func` and `mbist` | setup at least +0.30 ns (slow), hold at least +0.10 ns (fast) | **setup +0.158 ns in `mbist`, missed** (at `spi_miso`), +0.584 ns in `func`; hold +0.127 ns | +0.374 ns, +0.145 ns | sign-off slack |
| `scan_shift` | 25 MHz, hold at least +0.10 ns | setup +4.663 ns, hold +0.127 ns | +5.278 ns, +0.145 ns | sign-off slack |
| output bus | 1.5 ns of setup (slow) and of hold (fast) a bit with the duty allowance | worst bit +1.930 ns setup (slow), +1.901 ns hold (fast); hold at the slow corner +0.365 ns, setup at the fast corner +0.961 ns | +1.806, +1.928, +0.439, +0.903 ns | sign-off slack, `make bus-window` |
| bus at the pins | stable window around each rising `out_clk` edge, 50% duty | slow 6.73 ns before and 1.92 ns after, fast 5.76 ns and 3.45 ns | slow 6.61 and 1.99, fast 5.70 and 3.48 ns | `make bus-window` |
| port registers | within 0.5 ns of the mean clock arrival | 0.477 ns (`bist_pass`, slow, `func` and `mbist`); `sen_clk` 0.235 ns | 0.453 ns | sign-off clocks |
| clock pins | slew at typ at most 150 ps, load and fanout | 115.6 ps at the registers; the 18 macro clock pins, which sign-off's slew item leaves out, up to 189.0 ps against their Liberty 0.476 ns | pass | sign-off clocks, `make power-tables` |
| slew, load, fanout | Liberty and constraint limits | no miss | no miss | sign-off electrical |
| swap to set clear | under 760 cycles, no lost event | 726 cycles, 0 lost | 726, 0 | bench `+test=workload` |
| outline | die at most 9,510,000 um2, same outline | 2365 x 4021 um (9,509,665 um2) | the same | sign-off goals |
| keep-out | 350 um, nothing below TopMetal1 | empty in the database and the filled GDS | empty | `checks/floorplan.tcl`, `checks/keepout_gds` |
| static drop | under 2% per rail at 1.25 times peak | VDD 0.189%, VSS 0.161% at 1.25 times 29.0 mW | 0.325%, 0.297% | `make grid` |
| current density | under 70% of the limits at 1.25 times peak | pass | pass | `checks/current_density`, `make grid` |
| TopMetal2 spacing | 5 um beside wide lines | pass | pass | `checks/tm2_spacing` |
| density windows | every 800 um window in its range | all within; lowest Metal3 25.20% from (800, 1600) to (1600, 2400), Activ 25.76% | Metal3 25.13% | `make density-windows` |
| fill | with the drawn fill, setup at least +0.10 ns, hold at least +0.05 ns, one-sided hold at least 0 | drawn fill: setup +0.157 ns (`mbist`; `func` +0.580 ns), hold +0.131 ns, one-sided hold +0.065 ns; with fill beside every segment the bound is -0.123 ns of setup at `spi_miso` in `mbist` and +0.123 ns of hold | +0.371, +0.145, +0.098 ns | `make fill-coupling` |
| DRC | no marker, no waiver | none in the main and density decks; the kit's extra rules not run on r14 | none, extra rules clean on release 1.2's GDS | sign-off drc, `make drc-extra` |
| LVS | clean, no waiver | 25 of 25 | 25 of 25 | sign-off lvs |
| scan | one chain, 25 MHz | 4,799 flops, shift passes on the final netlist | 4,789 | `checks/scan_shift` |
| BIST | all nine macros on the final netlist | pass in 6,163 cycles | 6,163 | `checks/bist_netlist` |
| reset | no control output unknown | pass | pass | `checks/reset_x` |
| gate simulation | three random starts and all ones, synthesized and final netlist | 22 of 22 | 22 of 22 | sign-off gatesim |
| coverage | at least 90% | 99.5% lines, 98.7% branches | 99.5%, 99.0% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20, by the design's own bench | 26 of 30, 19 of 20 | sign-off mutants |
| views | ports as the pin table, `out_clk` arcs within 10 ps of STA | pass (13 views); every bad view fails | pass | `make check-views`, `make check-views-bad` |
| CI | under 20 minutes from a fresh clone with an empty HOME | 8 min 51 s at `4d9d3b3` | 8 min 4 s | `.ci/run` |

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

- Setup in `mbist` misses the +0.30 ns target at the `spi_miso` output: +0.158 ns at the slow corner (r14; sign-off passes it). The `spi_miso` register's own clock multiplexer is tapped and delayed at the tree stage for 0.3 ns before the mean of `clk`, by the estimate at placement, and the routed layout brought it to 0.06 ns before the mean, since its tap lies up to 2 mm away. Setting its delay cells on the extracted routes in the ECO stage would hold the target; that step was not built. In r13 the same clock came out the same (+0.158 ns).
- Hold cells: 723 `hold*` cells in the final database against at most 700 (r10: 1,350), and the out_clk branch's four delay cells. Hold repair by mode, the scan chain stitched by clock gate and the tree builder's `sg13g2_buf_8` took r12 to 817; the sensor registers' test clock at the mean of `clk` took their cells from 128 to 88 in r14. Run r13, whose clock stage differed only in how it reached the sensor registers, ended with 699. What limits the rest: 516 cells on other register inputs, 330 from the tree stage and 181 from the ECO's first round at its 0.15 ns margin, mostly between the gated branches and the free tree; 60 on scan paths and 49 on SRAM inputs (`runs/power.rst`, Release 1.3.1).
- The routing top layer stays open as a fault of the tool (`tool:` row in `signoff/pending`). The check counts the 50 signal ports, which are the kit's bond pads on TopMetal2, as routing above Metal5. `checks/floorplan.tcl` (routing group) holds every routed signal wire to Metal1 to Metal5 on the final database in `make signoff`, and fails on its bad case. signoff 1.6d still counts them on r14's layout.
- The kit's extra DRC rules (`make drc-extra`, over four hours) were not run on r14's GDS. A run on r12's GDS was stopped unfinished, without a verdict, to give its memory to r14's sign-off runs. They passed on release 1.2's GDS.
- The 18 macro clock pins see up to 189.0 ps of slew at the typical corner (r14, `make power-tables`), over the 150 ps that the plan sizes the leaves for. Sign-off's slew item counts 4,869 of the 4,887 clock pins and leaves them out; the macros' Liberty limit on `A_CLK` and `B_CLK` is 0.476 ns, which the electrical check holds. They were left as they are.
- With fill beside every segment, the fill coupling's bound on the `spi_miso` output in `mbist` is -0.123 ns at the slow corner (`make fill-coupling` on r14); the fill that the GDS draws leaves it +0.157 ns. r12's negative bound on three `B_ADDR` paths of bank0 macro 3 is gone in r14 (`func` bound +0.147 ns).
- Release 1.3.1's smallest bus slack is hold at the slow corner, +0.365 ns, for the reason given for release 1.2 (`runs/bus_phase.rst`).
- The lowest Metal3 density window holds 25.20% against the 25% minimum, from (800, 1600) to (1600, 2400) (`make density-windows` on r14). A change to the fill keep-out must be judged there first.
- Three mutants survive at the release bars (27 of 30), of the kinds listed for release 1.2.1 (`runs/function.rst`, `runs/rtl_freeze.rst`). The mutant that makes the scanner's clear write unconditional was not drawn; it would change only macro pins and no output.
- `bus_phase_tb` counts only in whole sign-off runs; its duty sweep is outside the release bars.
- `duplicates` flags the argument parsing of `flow/density_windows.py` and `flow/grid_report.py` as the same shape, and 15 same-shape `efc_clock_gate` instantiations in the RTL. They were left as they are.
