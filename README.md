# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

This is release 1.3.2. It mends one fault of the RTL: `CTRL.SEN_RST`, a `clk` register, cleared registers of the sensor interface at a `clk` edge, at any point of the `sen_clk` period, so the drop counter that reads them could take a wrong count of `DROPPED_EVENTS`. The bit now passes an `efc_sync` on `sen_clk` and stops the sensor interface at a `sen_clk` edge, and two assertions in `efc_sensor_if` (`held_from_rise`, `held_to_fall`), which failed the bench before the change, hold it in every bench run (`runs/rtl_freeze.rst`, Release 1.3.2). Its layout, run r15b, is a new one from synthesis: one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit `ddb60a8`, whose clock stage also removes the clones of clock gates and clock multiplexers that OpenROAD's tree builder made in run r15 (`runs/release_1_3_2.rst`). Release 1.3 and 1.3.1 took the workload power from 49.46 mW to about 29 mW at the slow corner on release 1.2.1's outline, pads, floorplan bands, macro placement and grid, with clock gates over the idle register groups, a scanner that clears only words that held a set bit, `out_clk` inverted from `clk` in the RTL, and a clock stage that hangs the port registers where sign-off's band wants them (`runs/rtl_freeze.rst`, Release 1.3; `runs/release_1_3.rst`; `runs/release_1_3_1.rst`; Kolyma-EFC design plan, Power recovery).

The design is **not signed off**, and release 1.3.2's layout **fails sign-off**. Run r15b printed `SIGNOFF FAIL kolyma_efc (not signed off): 26 passed; failed: drc, slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record`, and its release bars (`signoff run signoff/kolyma_efc.toml --release`, in the r15b checkout beside the recording run, 59 min 32 s) printed `SIGNOFF FAIL kolyma_efc (not signed off): 27 passed; failed: routing, drc, slack; not applicable: frozen, rebuilt, levels, faults`, with mutants at 27 of 30 and 19 of 20 by the design's own bench and the record check 17 of 17. The misses, each in the Open list:

- setup at the `bist_pass` output, -0.316 ns in `func` and `mbist`, and at `spi_miso`, -0.105 ns in `mbist` (slow corner): this layout's clock tree reaches the registers at a mean of 3.909 ns, about 0.4 ns later than r14's by r14's figures, and both outputs' 2.0 ns tester budget counts from the source of `clk`;
- hold at `u_core.u_line_buffer.newest[27]`, -0.052 ns at the fast corner in every mode, which the ECO's hold repair did not see in its session of two corners;
- one Metal3 density window at 24.40% against 25%.

Release 1.3.1's layout (run r14, commit `4d9d3b3`) is the last one with only the tool's routing row open; it carries the `CTRL.SEN_RST` fault. The routing top layer is a fault of the tool that counts the 50 bond pads on TopMetal2 as signal routing (`signoff/pending`).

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

## Targets and results

Figures are release 1.3.2's from run r15b (commit `ddb60a8`, recorded in `runs/signoff.csv`), beside release 1.3.1's from run r14, unless the source says otherwise. Earlier releases' figures are in their run records.

| Target | Specification | Release 1.3.2 (r15b) | Release 1.3.1 (r14) | Source |
|---|---|---|---|---|
| workload power | at most 42.0 mW at the slow corner | **29.22 mW** | 29.02 mW | sign-off power |
| clock tree class | at most 11.0 mW | **7.39 mW** (1,689 cells) | 7.28 mW (1,762 cells) | sign-off power, `make power-tables` |
| other classes | | sequential 7.97, macros 6.09, pads 6.23, combinational 1.55 mW | 7.97, 6.09, 6.23, 1.45 mW | sign-off power |
| hold cells in the final database | at most 700 | **1,171 `hold*`, missed** | 723 `hold*`, missed | `make power-tables` |
| core clock, `func` and `mbist` | setup at least +0.30 ns (slow), hold at least +0.10 ns (fast) | **setup -0.316 ns at `bist_pass` in both and -0.105 ns at `spi_miso` in `mbist`; hold -0.052 ns; failed** | setup +0.584 ns in `func`, +0.158 ns in `mbist`; hold +0.127 ns | sign-off slack |
| `scan_shift` | 25 MHz, hold at least +0.10 ns | setup +4.975 ns, **hold -0.052 ns, failed** | +4.663 ns, +0.127 ns | sign-off slack |
| output bus | 1.5 ns of setup (slow) and of hold (fast) a bit with the duty allowance | worst bit +1.836 ns setup (slow), +1.935 ns hold (fast); hold at the slow corner +0.456 ns, setup at the fast corner +0.919 ns | +1.930, +1.901, +0.365, +0.961 ns | sign-off slack, `make bus-window` |
| bus at the pins | stable window around each rising `out_clk` edge, 50% duty | slow 6.64 ns before and 2.01 ns after, fast 5.72 ns and 3.49 ns | slow 6.73 and 1.92, fast 5.76 and 3.45 ns | `make bus-window` |
| port registers | within 0.5 ns of the mean clock arrival | 0.436 ns | 0.477 ns (`bist_pass`) | sign-off clocks |
| clock pins | slew at typ at most 150 ps, load and fanout | 115.9 ps at the registers; two of the 18 macro clock pins, which sign-off's slew item leaves out, at 151.1 ps against their Liberty 0.476 ns | 115.6 ps; macro pins up to 189.0 ps | sign-off clocks, `make power-tables` |
| slew, load, fanout | Liberty and constraint limits | no miss | no miss | sign-off electrical |
| swap to set clear | under 760 cycles, no lost event | 726 cycles, 0 lost | 726, 0 | bench `+test=workload` |
| outline | die at most 9,510,000 um2, same outline | 2365 x 4021 um (9,509,665 um2) | the same | sign-off goals |
| keep-out | 350 um, nothing below TopMetal1 | empty in the database and the filled GDS | empty | `checks/floorplan.tcl`, `checks/keepout_gds` |
| static drop | under 2% per rail at 1.25 times peak | VDD 0.235%, VSS 0.168% at 1.25 times 29.2 mW | 0.189%, 0.161% | `make grid` |
| current density | under 70% of the limits at 1.25 times peak | pass | pass | `checks/current_density`, `make grid` |
| TopMetal2 spacing | 5 um beside wide lines | pass | pass | `checks/tm2_spacing` |
| density windows | every 800 um window in its range | **Metal3 24.40% from (800, 1600) to (1600, 2400), failed**; Activ 25.74% | Metal3 25.20% in the same window | `make density-windows` |
| fill | with the drawn fill, setup at least +0.10 ns, hold at least +0.05 ns, one-sided hold at least 0 | drawn fill: setup -0.318 ns at `bist_pass` (the sign-off miss, -0.316 ns, plus 2 ps), hold -0.028 ns at `newest[27]`, one-sided hold -0.114 ns, all three under their targets, as the misses without fill are | drawn fill: setup +0.157 ns, hold +0.131 ns, one-sided hold +0.065 ns | `make fill-coupling` |
| DRC | no marker, no waiver | **one `M3Fil.h` marker, failed**; the kit's extra rules not run on r15b | none; extra rules not run on r14 | sign-off drc |
| LVS | clean, no waiver | 25 of 25 | 25 of 25 | sign-off lvs |
| scan | one chain, 25 MHz | 4,799 flops, shift passes on the final netlist | 4,799 | `checks/scan_shift` |
| BIST | all nine macros on the final netlist | pass in 6,163 cycles | 6,163 | `checks/bist_netlist` |
| reset | no control output unknown | pass | pass | `checks/reset_x` |
| sensor stop | `CTRL.SEN_RST` clears no `sen_clk` register away from a rising `sen_clk` edge | `held_from_rise` and `held_to_fall` hold in every bench run | the bench fails them in `sensor_reset`, `chip_reset` and `spi` (RTL at `81fdadf`) | sign-off bench |
| gate simulation | three random starts and all ones, synthesized and final netlist | 22 of 22 | 22 of 22 | sign-off gatesim |
| coverage | at least 90% | 99.6% lines, 98.7% branches | 99.5%, 98.7% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20, by the design's own bench | 27 of 30, 19 of 20 | sign-off mutants |
| views | ports as the pin table, `out_clk` arcs within 10 ps of STA | pass (13 views); every bad view fails | pass | `make check-views`, `make check-views-bad` |
| CI | under 20 minutes from a fresh clone with an empty HOME | 12 min 13 s at `f03ebfe`, exit status 0 | 8 min 51 s at `4d9d3b3` | `.ci/run` |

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

- Setup at the `bist_pass` output misses by 0.316 ns in `func` and `mbist`, and at `spi_miso` by 0.105 ns in `mbist`, at the slow corner (r15b; sign-off slack fails). Both outputs have a 2.0 ns tester budget counted from the source of `clk`, and the data path from the register to the pin takes 4.12 ns, so the register's clock must arrive by 3.58 ns. r15b's tree reaches the registers at a mean of 3.909 ns, about 0.4 ns later than r14's, through trees up to 22 buffers deep; the pad reaches the register tree's root 2 mm away at 1.387 ns through two far-load buffers of the clock stage and a long-wire buffer of placement. `bist_pass`'s register is 2.3 mm from its clock gate and takes `clk` at 3.897 ns; `spi_miso`'s own multiplexer has a 0.762 ns tap wire. The 0.5 ns band of the port registers allows both clocks down to about 3.4 ns, so the band and the budget can both be met only with the tree's latency cut, at the clock stage (`runs/release_1_3_2.rst`). Trial c2, the tree stage on r15's placement with the far-load rule left off loads that are themselves tree buffers, put 53 far-load buffers where c1 put 99 and estimated the mean at 3.804 ns against c1's 4.087 ns, and the `spi_miso` register 0.255 ns before it; it was not routed or signed off, and the clock stage is unchanged. In r13 and r14 the same `spi_miso` clock came out 0.06 ns before the mean with +0.158 ns, under the +0.30 ns target.
- Hold misses by 0.052 ns at `u_core.u_line_buffer.newest[27]` (and 0.012 ns at `newest[17]`) at the fast corner in every mode (r15b). The ECO's first round repairs hold in a session that loads both corners, which read 0.150 ns after its repair; `make hold-alone`, with the fast corner alone, reads the misses as sign-off does. The repair has not been moved into a session of one corner.
- The Metal3 density window from (800, 1600) to (1600, 2400) holds 24.40% against 25% (`make density-windows` on r15b, and sign-off's `M3Fil.h` marker). r14 held 25.20% there. Fill keeps clear of the nets of the 20 worst setup endpoints of `func` and `mbist`, 145 and 146 nets in r15b.
- Hold cells: 1,171 `hold*` cells in the final database against at most 700 (r14: 723): 426 at the tree stage, 151 at global route (r14: 10) and 594 in the ECO's first round (r14: 260) (`make power-tables` on r15b).
- The kit's extra DRC rules (`make drc-extra`, over four hours) were not run on r15b's or r14's GDS. They passed on release 1.2's GDS.
- The routing top layer stays open as a fault of the tool (`tool:` row in `signoff/pending`). The check counts the 50 signal ports, which are the kit's bond pads on TopMetal2, as routing above Metal5. `checks/floorplan.tcl` (routing group) holds every routed signal wire to Metal1 to Metal5 on the final database in `make signoff`, and fails on its bad case. signoff 1.6d still counts them on r15b's layout.
- Two of the 18 macro clock pins see 151.1 ps of slew at the typical corner (r15b, `make power-tables`), over the 150 ps that the plan sizes the leaves for. Sign-off's slew item counts 4,869 of the 4,887 clock pins and leaves them out; the macros' Liberty limit on `A_CLK` and `B_CLK` is 0.476 ns, which the electrical check holds.
- The fill coupling estimate on r15b (`make fill-coupling`) stays under its targets on the paths that already miss: with the drawn fill, setup -0.318 ns at `bist_pass` and -0.108 ns at `spi_miso` in `mbist`, hold -0.028 ns at `newest[27]` and one-sided hold -0.114 ns; with fill beside every segment, -0.724 ns at `bist_pass`. No other path's bound is negative.
- Release 1.3.2's smallest bus slack is hold at the slow corner, +0.456 ns, for the reason given for release 1.2 (`runs/bus_phase.rst`).
- A datapath reset clears the output port's registers a clear delay after a `clk` edge, through `u_sync_dp`, so `out_valid` falls at a time set by the reset tree. Neither sign-off nor the flow times arcs from a clear pin to a register's output, so that fall is not checked against the host's capture on `out_clk`; `out_clk` keeps a fixed phase to `clk`, so it could be timed. Found by reading the resets for the sensor stop; not run.
- Three mutants survive at the release bars (27 of 30), of the kinds listed for release 1.2.1 (`runs/function.rst`, `runs/rtl_freeze.rst`). The mutant that makes the scanner's clear write unconditional was not drawn; it would change only macro pins and no output.
- `bus_phase_tb` counts only in whole sign-off runs; its duty sweep is outside the release bars.
- `duplicates` flags the argument parsing of `flow/density_windows.py` and `flow/grid_report.py` as the same shape, and 15 same-shape `efc_clock_gate` instantiations in the RTL. They were left as they are.
