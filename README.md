# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![routed layout](doc/images/layout.png)

This is release 1.3, a respin of release 1.2.1 from synthesis that takes the workload power from 49.46 mW to 29.00 mW at the slow corner, on the same outline, pads, floorplan bands, macro placement and grid. Release 1.2's ECO is now in the source: `rtl/efc_clock_invert.sv` drives `out_clk`, the constraints generate `out_clk` inverted from `clk` with the duty allowance, the clock stage hangs the inverter and a delay branch on the bus subtree, and the ECO stage sizes the branch. The RTL gates the clock of every register group of 8 bits or more that idles in most of the workload (45 new gates, 52 in all), and the scanner writes zero only behind a word that held a set bit (`runs/rtl_freeze.rst`, Release 1.3). The tree builder now takes `sg13g2_buf_8` where it took `sg13g2_buf_16`, hold is repaired with each mode's case analysis in turn, the scan chain is stitched by clock gate, the SPI test clock is tapped for the `spi_miso` register, and a last ECO step repairs setup in `func` with the slow corner alone loaded (Kolyma-EFC design plan, Power recovery; `runs/power.rst`; `runs/release_1_3.rst`). One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit `06f7fda` (run r12) built the layout and ran sign-off and the project's own scripts on it.

The design is **not signed off**. Run r12 printed `SIGNOFF FAIL kolyma_efc (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record`, and its release bars (`signoff run signoff/kolyma_efc.toml --release`, run alone in the r12 checkout, 52 min 46 s) printed `SIGNOFF FAIL kolyma_efc (not signed off): 28 passed; failed: routing, clocks; not applicable: frozen, rebuilt, levels, faults`, with mutants at 27 of 30 and 19 of 20 by the design's own bench and the record check 17 of 17 against r12's figures. A first release run beside the recording run and the extra DRC rules had been killed by the kernel for memory. The routing top layer is a fault of the tool that counts the 50 bond pads on TopMetal2 as signal routing (`signoff/pending`). Release 1.3 meets its power targets (29.00 mW against 42.0 mW, clock tree 7.23 mW against 11.0 mW) and every timing, test and supply margin of release 1.2.1 but two. The port registers of the test modes miss their 0.5 ns band, because the SPI clock multiplexer was tapped for the `spi_miso` register and took the other SPI registers 1.15 ns early (`runs/release_1_3.rst`, Sign-off), and the final database holds 821 hold cells against the 700 asked (`runs/power.rst`). Both are in the Open list.

The layouts of the earlier releases are rebuilt by their commits. The lock now holds release 1.2.1's patched testbench, so `make signoff` at those commits fails its lock check (`signoff lock` at `ce11594`: `LOCK FAIL`, `tb/kolyma_efc_tb.sv` changed), and their verdicts are the ones recorded then. Their layouts were shown byte-equal on rebuild by the final database's sha256 and `strmcmp` of the filled GDS: release 1.1 by r9 and r10 against r8, release 1.2 by r10 against r9. Release 1.0 was not rebuilt after r7.

| Release | Commit | Run | Recorded verdict | Rebuilt byte-equal | Record |
|---|---|---|---|---|---|
| 1.0 | `4b4a8ab` | r7 | SIGNOFF OPEN, 28 passed, only the routing row | not rebuilt | `runs/release.rst` |
| 1.1 | `9938a25` | r8 | SIGNOFF OPEN, 28 passed, only the routing row | r9, r10 | `runs/release_1_1.rst` |
| 1.2 | `77b5b1e` | r9 | SIGNOFF OPEN, 29 passed, only the routing row | r10 | `runs/release_1_2.rst` |
| 1.2.1 | `ea88c89` | r10 | SIGNOFF OPEN, 29 passed, only the routing row | same layout as 1.2 | `runs/release_1_2_1.rst` |
| 1.3 | `06f7fda` | r12 | SIGNOFF FAIL, 27 passed, failed clocks (port registers), open routing | | `runs/release_1_3.rst` |

## Targets and results

Figures are release 1.3's from run r12 (commit `06f7fda`, recorded in `runs/signoff.csv`), beside release 1.2.1's from run r10, unless the source says otherwise.

| Target | Specification | Release 1.3 (r12) | Release 1.2.1 (r10) | Source |
|---|---|---|---|---|
| workload power | at most 42.0 mW at the slow corner | **29.00 mW** | 49.46 mW | sign-off power |
| clock tree class | at most 11.0 mW | **7.23 mW** (1,761 cells) | 16.97 mW (1,686 cells) | `make grid` |
| other classes | | sequential 7.97, macros 6.09, pads 6.23, combinational 1.48 mW | 12.10, 12.61, 6.22, 1.55 mW | `make grid` |
| hold cells in the final database | at most 700 | **821, missed** (817 `hold*` and the four branch cells) | 1,353 | `make power-tables` |
| core clock, `func` and `mbist` | setup at least +0.30 ns (slow), hold at least +0.10 ns (fast) | setup +0.375 ns, hold +0.120 ns | +0.374 ns, +0.145 ns | sign-off slack |
| `scan_shift` | 25 MHz, hold at least +0.10 ns | setup +4.835 ns, hold +0.120 ns | +5.278 ns, +0.145 ns | sign-off slack |
| output bus | 1.5 ns of setup (slow) and of hold (fast) a bit with the duty allowance | worst bit +1.915 ns setup (slow), +1.899 ns hold (fast); hold at the slow corner +0.389 ns, setup at the fast corner +0.960 ns | +1.806, +1.928, +0.439, +0.903 ns | sign-off slack, `make bus-window` |
| bus at the pins | stable window around each rising `out_clk` edge, 50% duty | slow 6.72 ns before and 1.94 ns after, fast 5.76 ns and 3.45 ns | slow 6.61 and 1.99, fast 5.70 and 3.48 ns | `make bus-window` |
| port registers | within 0.5 ns of the mean clock arrival | **missed**: 1.150 ns in `mbist` at the slow corner (SPI registers), 0.508 ns in `func` on `sen_clk` | 0.453 ns | sign-off clocks |
| clock pins | slew, load and fanout within their limits | pass in sign-off; the power tables' own session reads 178.7 ps at typ on five macro clock pins | pass | sign-off clocks, `make power-tables` |
| slew, load, fanout | Liberty limits | no miss | no miss | sign-off electrical |
| swap to set clear | under 760 cycles, no lost event | 726 cycles, 0 lost | 726, 0 | bench `+test=workload` |
| outline | die at most 9,510,000 um2, same outline | 2365 x 4021 um (9,509,665 um2) | the same | sign-off goals |
| keep-out | 350 um, nothing below TopMetal1 | empty in the database and the filled GDS | empty | `checks/floorplan.tcl`, `checks/keepout_gds` |
| static drop | under 2% per rail at 1.25 times peak | VDD 0.184%, VSS 0.165% at 1.25 times 29.0 mW | 0.325%, 0.297% | `make grid` |
| current density | under 70% of the limits at 1.25 times peak | pass | pass | `checks/current_density` |
| TopMetal2 spacing | 5 um beside wide lines | pass | pass | `checks/tm2_spacing` |
| density windows | every 800 um window in its range | all within; lowest Metal3 25.14% from (800, 1600) to (1600, 2400), Activ 25.77% | Metal3 25.13% | `make density-windows` |
| fill | with the drawn fill, setup at least +0.10 ns, hold at least +0.05 ns, one-sided hold at least 0 | setup +0.372 ns, hold +0.095 ns, one-sided hold +0.031 ns; bound -0.146 ns setup (B_ADDR of bank0 macro 3, fill beside every segment) and +0.091 ns hold | +0.371, +0.145, +0.098 ns | `make fill-coupling` |
| DRC | no marker, no waiver | none in the main and density decks; the kit's extra rules were started on r12's GDS and had not finished at this commit | none, extra rules clean on release 1.2's GDS | sign-off drc, `make drc-extra` |
| LVS | clean, no waiver | 25 of 25 | 25 of 25 | sign-off lvs |
| scan | one chain, 25 MHz | 4,799 flops, shift passes on the final netlist | 4,789 | `checks/scan_shift` |
| BIST | all nine macros on the final netlist | pass in 6,163 cycles | 6,163 | `checks/bist_netlist` |
| reset | no control output unknown | pass | pass | `checks/reset_x` |
| gate simulation | three random starts and all ones, synthesized and final netlist | 22 of 22 | 22 of 22 | sign-off gatesim |
| coverage | at least 90% | 99.5% lines, 98.7% branches | 99.5%, 99.0% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20, by the design's own bench | 26 of 30, 19 of 20 | sign-off mutants |
| views | ports as the pin table, `out_clk` arcs within 10 ps of STA | pass; every bad view fails | pass | `make check-views`, `make check-views-bad` |
| CI | under 20 minutes from a fresh clone with an empty HOME | 11 min 15 s at `06f7fda` | 8 min 4 s | `.ci/run` |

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

- The port registers of the test modes miss their 0.5 ns band (sign-off clocks, r12): 1.150 ns in `mbist` at the slow corner and 0.713 ns at the typical one, 66 of 84 port registers over, worst the SPI register `request_data[10]` 1.15 ns before the mean; and 0.508 ns in `func` on `sen_clk`, 4 of 18 sensor port registers over, worst `input_y[1]`. The clock stage taps the SPI clock multiplexer so that the `spi_miso` register, which sits beside its pad behind a far-load buffer about 0.6 ns after the other SPI registers, comes out 0.3 ns before the mean, and that took the others out of the band. With the tap at the SPI registers' mean (trial e1), `spi_miso` missed its `mbist` output budget by 0.497 ns instead. The fix is a multiplexer of its own for the `spi_miso` register, tapped apart from the shared one. It was not built, because a new layout would not have finished within this session. This is why r12 ends in SIGNOFF FAIL and not SIGNOFF OPEN.
- Hold cells: 821 in the final database against at most 700 (r10: 1,353). Three changes, each from a report, took the tree stage's cells from 778 to 539: hold repair by mode, the scan chain stitched by clock gate (426 scan-path cells at r10's tree stage, 15 at r12's) and the tree builder's `sg13g2_buf_8`, taken because the smaller leaves of trial c2 needed 60% more cells. What limits the rest: 128 cells on the sensor inputs, which sign-off needs at the slow corner in the test modes (the sensor registers take `clk` about 4.7 ns after its pin, the tester's minimum input delay is 1.0 ns); 370 cells of the tree stage and 173 of the ECO's first round on other register inputs, mostly between the new gated branches and the free tree; and 50 on SRAM inputs (`runs/power.rst`, Release 1.3).
- The routing top layer stays open as a fault of the tool (`tool:` row in `signoff/pending`). The check counts the 50 signal ports, which are the kit's bond pads on TopMetal2, as routing above Metal5. `checks/floorplan.tcl` (routing group) holds every routed signal wire to Metal1 to Metal5 on the final database in `make signoff`, and fails on its bad case. It was run again on r10's layout at the start of this work and still counts them.
- The kit's extra DRC rules (`make drc-extra`, over four hours) were started on r12's GDS and had not finished at this commit. They passed on release 1.2's GDS.
- `make power-tables` on r12 wrote its tables but fails: 304 cells of the power check's clock group, below the clock gates made in generate loops, carry bracket escapes in the database's names that the script does not match, so the clock tree kinds sum to 6.786 mW against the class's 7.230 mW. The power by class comes from `make grid`, which matches.
- The power tables' own session reads 178.7 ps of slew at the typical corner on five macro clock pins (worst `u_core.u_bank1.g_macro[3].u_ram.u_macro/A_CLK`), over the 150 ps that the plan sizes the leaves for, while sign-off's clocks check passes its slew items. Not traced further.
- With fill beside every segment, the fill coupling's bound on three `B_ADDR` paths of bank0 macro 3 is -0.146 ns at the slow corner (`make fill-coupling` on r12), where r10 had no negative bound. The fill that the GDS draws leaves them +0.372 ns at worst.
- Release 1.3's smallest bus slack is hold at the slow corner, +0.389 ns, for the reason given for release 1.2 (`runs/bus_phase.rst`).
- The lowest Metal3 density window holds 25.14% against the 25% minimum, from (800, 1600) to (1600, 2400) (`make density-windows` on r12). A change to the fill keep-out must be judged there first.
- Three mutants survive at the release bars (27 of 30), of the kinds listed for release 1.2.1 (`runs/function.rst`, `runs/rtl_freeze.rst`). The mutant that makes the scanner's clear write unconditional was not drawn; it would change only macro pins and no output.
- `bus_phase_tb` counts only in whole sign-off runs; its duty sweep is outside the release bars.
- `duplicates` flags the argument parsing of `flow/density_windows.py` and `flow/grid_report.py` as the same shape, and 15 same-shape `efc_clock_gate` instantiations in the RTL. They were left as they are.
