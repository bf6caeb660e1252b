# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

This is release 1.3.3. Its RTL is release 1.3.2's, which mends one fault: `CTRL.SEN_RST`, a `clk` register, cleared registers of the sensor interface at a `clk` edge, at any point of the `sen_clk` period, so the drop counter that reads them could take a wrong count of `DROPPED_EVENTS`. The bit now passes an `efc_sync` on `sen_clk` and stops the sensor interface at a `sen_clk` edge, and two assertions in `efc_sensor_if` (`held_from_rise`, `held_to_fall`), which failed the bench before the change, hold it in every bench run (`runs/rtl_freeze.rst`, Release 1.3.2). Release 1.3.2's layout (run r15b) failed sign-off on the output budget of `bist_pass` and `spi_miso`, on hold at the fast corner and on one Metal3 density window. Release 1.3.3's layout comes from a flow that taps the clock gates of large late branches again near the root, gives the `bist_pass` register a clock gate of its own, sets the clock delay of both output registers on the routes, repairs hold with the fast corner alone, and fills Metal3 and Metal4 closer to the wires (`runs/release_1_3_3.rst`). Run r16 is one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit `0f5a608`; OpenROAD stopped it in the ECO's setup round, and run r16b is the same command in that checkout at commit `c63464c`, which redid the ECO onward with the stages through routing kept by their hashes. Run r16c is the ECO's band round, added later, run on r16b's routed database, then the GDS, the views and sign-off. Release 1.3 and 1.3.1 took the workload power from 49.46 mW to about 29 mW at the slow corner on release 1.2.1's outline, pads, floorplan bands, macro placement and grid (`runs/rtl_freeze.rst`, Release 1.3; `runs/release_1_3.rst`; `runs/release_1_3_1.rst`; Kolyma-EFC design plan, Power recovery).

The design is **not signed off**: sign-off ends in SIGNOFF OPEN, with only the tool's routing row open. Release 1.3.3's layout is run r16c: r16b's routed database, the ECO's band round run on it at commit `2615c82` (one `sg13g2_buf_2` ahead of the `sen_clk` multiplexer's `clk` input), then `make final views` and `signoff run signoff/kolyma_efc.toml --record`. It printed `SIGNOFF OPEN kolyma_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`. Every other check passed, among them slack (63 of 63: setup +0.230 ns at the slow corner; hold +0.125 ns at the fast corner, and +0.060 ns from the sensor pins in the test modes at the slow corner), clocks (21 of 21, port registers within 0.469 ns of the mean), DRC and LVS. The release bars beside it printed `SIGNOFF FAIL kolyma_efc (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults`, with mutants at 27 of 30 and 19 of 20 by the design's own bench and the record check passing on r16c's own figures. Run r16b, the same layout without the band round, failed the port band by 6.7 ps (`runs/release_1_3_3.rst`). The routing top layer stays open as a fault of the tool that counts the 50 bond pads on TopMetal2 as signal routing (`signoff/pending`); signoff 1.6d still counts them on r16c's layout.

Release 1.3.3's layout is the first since release 1.3.1's (run r14, commit `4d9d3b3`) with only the tool's routing row open, and the first such layout without the `CTRL.SEN_RST` fault.

The layouts of the earlier releases are rebuilt by their commits. The lock now holds release 1.2.1's patched testbench, so `make signoff` at those commits fails its lock check (`signoff lock` at `ce11594`: `LOCK FAIL`, `tb/kolyma_efc_tb.sv` changed), and their verdicts are the ones recorded then. Their layouts were shown byte-equal on rebuild by the final database's sha256 and `strmcmp` of the filled GDS: release 1.1 by r9 and r10 against r8, release 1.2 by r10 against r9. Release 1.0 was not rebuilt after r7.

| Release | Commit | Run | Recorded verdict | Rebuilt byte-equal | Record |
|---|---|---|---|---|---|
| 1.0 | `4b4a8ab` | r7 | SIGNOFF OPEN, 28 passed, only the routing row | not rebuilt | `runs/release.rst` |
| 1.1 | `9938a25` | r8 | SIGNOFF OPEN, 28 passed, only the routing row | r9, r10 | `runs/release_1_1.rst` |
| 1.2 | `77b5b1e` | r9 | SIGNOFF OPEN, 29 passed, only the routing row | r10 | `runs/release_1_2.rst` |
| 1.2.1 | `ea88c89` | r10 | SIGNOFF OPEN, 29 passed, only the routing row | same layout as 1.2 | `runs/release_1_2_1.rst` |
| 1.3 | `06f7fda` | r12 | SIGNOFF FAIL, 27 passed, failed clocks (port registers), open routing | not rebuilt | `runs/release_1_3.rst` |
| 1.3.1 | `4d9d3b3` | r14 | SIGNOFF OPEN, 28 passed, only the routing row | not rebuilt | `runs/release_1_3_1.rst` |
| 1.3.2 | `ddb60a8` | r15b | SIGNOFF FAIL, 26 passed, failed drc and slack, open routing | not rebuilt | `runs/release_1_3_2.rst` |
| 1.3.3 | `0f5a608`; `c63464c` from the ECO; `2615c82` for the band round | r16, r16b, r16c | SIGNOFF OPEN, 28 passed, only the routing row (r16c); r16b failed the port band by 6.7 ps | not rebuilt | `runs/release_1_3_3.rst` |

## Targets and results

Figures are release 1.3.3's from run r16c (recorded in `runs/signoff.csv`) and, for the reports after sign-off, from run r16b, whose layout differs by one buffer and two nets, beside release 1.3.2's from run r15b, unless the source says otherwise. Earlier releases' figures are in their run records.

| Target | Specification | Release 1.3.3 (r16c) | Release 1.3.2 (r15b) | Source |
|---|---|---|---|---|
| workload power | at most 42.0 mW at the slow corner | **28.88 mW** | 29.22 mW | sign-off power |
| clock tree class | at most 11.0 mW | **7.10 mW** | 7.39 mW | sign-off power |
| other classes | | sequential 7.96, macros 6.09, pads 6.23, combinational 1.50 mW | 7.97, 6.09, 6.23, 1.55 mW | sign-off power |
| hold cells in the final database | at most 700 | **815 (812 `hold*`), missed**; 494 at the tree stage | 1,171 `hold*`, missed | `make power-tables` |
| core clock, `func` and `mbist` | setup at least +0.30 ns (slow), hold at least +0.10 ns (fast) | setup +0.230 ns at the output budget, **under the target**; hold +0.125 ns | setup -0.316 ns, hold -0.052 ns, failed | sign-off slack |
| `scan_shift` | 25 MHz, hold at least +0.10 ns | setup +4.903 ns; **hold +0.060 ns at the slow corner from the sensor pins, under the target**; +0.125 ns at the fast corner | +4.975 ns, -0.052 ns | sign-off slack |
| output bus | 1.5 ns of setup (slow) and of hold (fast) a bit with the duty allowance | worst bit +1.825 ns setup (slow), +1.954 ns hold (fast); hold at the slow corner +0.501 ns, setup at the fast corner +0.912 ns | +1.836, +1.935, +0.456, +0.919 ns | sign-off slack, `make bus-window` |
| port registers | within 0.5 ns of the mean clock arrival | 0.469 ns in `func` and 0.456 ns in `mbist` (`bist_pass`); r16b without the band round 0.5067 ns in `mbist`, failed | 0.436 ns | sign-off clocks |
| mean clock arrival | | 3.546 ns in `func`, 3.533 ns in `mbist` (slow) | 3.909 and 3.893 ns | sign-off clocks, `make clock-groups` |
| clock pins | slew at typ at most 150 ps | 111.3 ps at the registers | 115.9 ps | sign-off clocks |
| slew, load, fanout | Liberty and constraint limits | no miss | no miss | sign-off electrical |
| swap to set clear | under 760 cycles, no lost event | 726 cycles, 0 lost | 726, 0 | bench `+test=workload` |
| outline | die at most 9,510,000 um2, same outline | 2365 x 4021 um (9,509,665 um2) | the same | sign-off goals |
| static drop | under 2% per rail at 1.25 times peak | VDD 0.201%, VSS 0.157% at 1.25 times 28.88 mW | VDD 0.235%, VSS 0.168% | `make grid` |
| density windows | every 800 um window in its range | pass; lowest Metal3 27.20%, Metal4 34.59%, Metal5 25.77%, Activ 25.73% | Metal3 24.40%, failed | `make density-windows` |
| fill | with the drawn fill, setup at least +0.10 ns, hold at least +0.05 ns, one-sided hold at least 0 | drawn fill: setup +0.230 ns, hold +0.107 ns, one-sided hold +0.012 ns | setup -0.318 ns, hold -0.028 ns, one-sided -0.114 ns | `make fill-coupling` |
| DRC | no marker, no waiver | none; the kit's extra rules not run | one `M3Fil.h` marker | sign-off drc |
| LVS | clean, no waiver | 25 of 25 | 25 of 25 | sign-off lvs |
| scan, BIST, reset | on the final netlist | 4,799 flops shift at 40 ns; BIST in 6,163 cycles; no control output unknown | the same | `make checks` |
| sensor stop | `CTRL.SEN_RST` clears no `sen_clk` register away from a rising `sen_clk` edge | `held_from_rise` and `held_to_fall` hold in every bench run | the same | sign-off bench |
| gate simulation | three random starts and all ones, synthesized and final netlist | 22 of 22 | 22 of 22 | sign-off gatesim |
| coverage | at least 90% | 99.6% lines, 98.7% branches | the same | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20 | the same | sign-off mutants |
| views | ports as the pin table, `out_clk` arcs within 10 ps of STA | pass (13 views); every bad view fails | pass | `make check-views`, `make check-views-bad` |
| CI | under 20 minutes from a fresh clone with an empty HOME | 13 min 35 s at `8022b4b`, exit status 0 | 12 min 13 s at `f03ebfe` | `.ci/run` |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` is not committed; make it a link to a scratch folder if the checkout is small.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with its checks; the early constraint run on that placement; `bus_phase_tb` on the RTL and both benches with an `out_clk` that is not inverted (`bus-bench`, `bus-bench-bad`) |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make route`, `make eco`, `make final`, `make views` | clock tree and routing, the scripted ECO rounds on the routed database (repairs, the `out_clk` branch sized from one-corner bus timing with the clock delay of the `bist_pass` and `spi_miso` registers, setup with the slow corner alone, hold with the fast corner alone, loads), GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) under `build/` |
| `make signoff` | builds the layout from the RTL, runs sign-off and the project's own scripts on it, and the bus benches (about 2 hours; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) |
| `make bus-bench`, `make bus-bench-bad` | `bus_phase_tb` (the host's window at every rising `out_clk` edge over a `clk` high time of 45% to 55%) on the RTL; it and the project's testbench must both fail with an `out_clk` that is not inverted |
| `make bus-window` | each bus bit's slack and the stable window at the pins, at each corner, on a sign-off run |
| `make hold-alone` | hold in each mode at the fast corner with that corner alone loaded, as sign-off loads it, on the ECO's final database and extraction |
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

- Hold from the sensor pins in the test modes is +0.060 ns at the slow corner (r16c), under the +0.10 ns target. The band round's buffer ahead of the `sen_clk` multiplexer moved the sensor's input registers 0.12 ns later in those modes, which r16b's port band (0.5067 ns before the mean) needed, and their hold from the pins shrank by the same delay (+0.163 ns in r16b). The ECO's hold round, which loads the fast corner alone, runs before the band round and does not see the slow corner.
- Setup at the output budget of `bist_pass` is +0.230 ns at the slow corner in `func` and `mbist` (r16c, as in r16b), under the +0.30 ns target. The path from the register's clock pin to the pin takes 4.12 ns, most of it the pad into 5 pF, and the register's clock can come no earlier than the port band allows; the ECO sets it to the middle of that window (`flow/port_clock.tcl`).
- The `bist_pass` register's clock passes 18 `sg13g2_buf_2` delay cells after its own copy of the BIST clock gate: 12 from the clock stage, whose nearest tap within reach left it 0.9 ns early at the estimate, and 6 from the ECO.
- The release bars on r16b ran beside the recording run and finished at 06:45, before it wrote `runs/signoff.csv`, so their record check compared r16b's figures with r15b's and failed on the setup slack (+0.230 ns against -0.316 ns). The bars beside r16c ended 10 s after its recording and passed the record check (17 of 17).
- Hold cells: 815 in r16b's final database (812 named `hold*`: 494 at the tree stage, 77 at global route, 225 in the ECO's first round, 16 in its hold round) against at most 700 (r15b: 1,171) (`make power-tables`).
- The kit's extra DRC rules (`make drc-extra`, over four hours) were not run on r16c's, r16b's, r15b's or r14's GDS. They passed on release 1.2's GDS.
- The routing top layer stays open as a fault of the tool (`tool:` row in `signoff/pending`). The check counts the 50 signal ports, which are the kit's bond pads on TopMetal2, as routing above Metal5. `checks/floorplan.tcl` (routing group) holds every routed signal wire to Metal1 to Metal5 on the final database in `make signoff`, and fails on its bad case. signoff 1.6d still counts them on r16b's and r16c's layouts (run again there, and on r16c alone once more at `33f4d3e`, run r16c_routing).
- Two of the 18 macro clock pins see 151.2 ps of slew at the typical corner (r16b, `make power-tables`; r15b 151.1 ps), over the 150 ps that the plan sizes the leaves for. Sign-off's slew item counts 4,869 of the 4,887 clock pins and leaves them out; the macros' Liberty limit on `A_CLK` and `B_CLK` is 0.476 ns, which the electrical check holds.
- The fill coupling estimate on r16b (`make fill-coupling`) meets its targets with the drawn fill (setup +0.230 ns, hold +0.107 ns, one-sided hold +0.012 ns). With fill beside every segment the bound is negative on the output paths alone: -0.033 ns at `bist_pass` and -0.149 ns at `spi_miso` in `mbist`.
- Release 1.3.3's smallest bus slack is hold at the slow corner, +0.501 ns (r16b), for the reason given for release 1.2 (`runs/bus_phase.rst`).
- A datapath reset clears the output port's registers a clear delay after a `clk` edge, through `u_sync_dp`, so `out_valid` falls at a time set by the reset tree. Neither sign-off nor the flow times arcs from a clear pin to a register's output, so that fall is not checked against the host's capture on `out_clk`; `out_clk` keeps a fixed phase to `clk`, so it could be timed. Found by reading the resets for the sensor stop; not run.
- Three mutants survive at the release bars (27 of 30), of the kinds listed for release 1.2.1 (`runs/function.rst`, `runs/rtl_freeze.rst`). The mutant that makes the scanner's clear write unconditional was not drawn; it would change only macro pins and no output.
- `bus_phase_tb` counts only in whole sign-off runs; its duty sweep is outside the release bars.
- `duplicates` flags the argument parsing of `flow/density_windows.py` and `flow/grid_report.py` as the same shape, and 15 same-shape `efc_clock_gate` instantiations in the RTL. They were left as they are.
