run,variant,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
first_placement,base,place,-3.049,-11.648,-0.409,GPL 17.28% of tiles,not run,574606,first RTL (507421 um2 measured); no setup repair; func at slow_1p08V_125C with ideal clocks
setup_repair,base,place,0.099,0.000,-0.414,GPL 18.35% of tiles,not run,498896,second RTL (435082 um2 measured); repair_timing -setup after detailed placement
timing_driven,tdp,place,0.778,0.000,-0.353,GPL 19.85% of tiles; global route 0,not run,494807,timing-driven global placement without repair
bands_exclusive,bands,detailed placement failed,,,,GPL 21.20% of tiles,not run,,fences for the north and south bands; DPL-0036 on 13 cells
bands,bands,place,1.135,0.000,-0.310,GPL 21.20% of tiles; global route overflow after 26 extra iterations (stopped),not run,508007,fences with a legalization reach of 250 rows
strap_pitch_60,p60,place,0.802,0.000,-0.320,GPL 21.36% of tiles,not run,507414,TopMetal1 and TopMetal2 straps at 60 um per net
no_fences,nofence,place,1.080,0.000,-0.389,GPL 20.74% of tiles; global route 0,not run,500720,same RTL and grid as the fenced run
final,base,place,1.153,0.000,-0.316,GPL 18.19% of tiles; global route 0,not run,501315,north band 100 um and datapath band 1076 um; straps at 60 um; 4859 scan flops
scan_stitched,base,cts,-1.429,-2.273,-1.014,not run,not run,,chain of 4789 flops stitched after global placement; flow constraints at slow_1p08V_125C and fast_1p32V_m40C one corner at a time with placement parasitics; scan_out bist_pass spi_miso miss against clk; out bus hold at fast
out_bus_chains,base,cts failed,,,,not run,not run,,four dlygate4sd3_1 a bit marked dont_touch before global_connect; 136 supply pins on no net
out_bus_chains_connected,base,cts,-0.604,-1.651,0.072,not run,not run,,func and mbist at slow_1p08V_125C; bist_pass -0.604 and out_data[7] -0.449 setup; out bus hold 0.072 at fast
port_registers,base,cts,-0.357,-0.827,0.067,not run,not run,,output registers beside their pads; mbist spi_miso -0.055; 29 clock pins over 0.15 ns slew
routed,base,route,-0.330,-0.400,0.124,global route 0 after 10 extra iterations,0,,global route figures for slack (bist_pass in mbist); detailed route 0 markers after 17 iterations and two antenna rounds; out bus 1.036 setup and 0.124 hold extracted
bus_eco,base,route,,,0.360,,0,,make eco on the routed database: one more dlygate4sd3_1 in each of 17 chains; out bus 0.450 setup at slow and 0.360 hold at fast extracted
signoff,base,sign-off,-0.773,-2.155,0.087,global route 0,"0 router; deck: density, TopVia2, slits",603517,6_final_fill.gds with seal ring and fill; sign-off setup miss on 5 out_data bits and spi_cs_n in mbist; 33487 cells with 1035 diodes; utilization 55.1%
fill_combined,base,fill,,,,,density deck: Metal1 34.01% Metal2 29.89%,,experiment outside the flow on 6_final_seal.gds: GatPoly over each Activ fill square and 1.2 um metal squares in the leftovers; Metal1 and Metal2 still under 35%
fill_half_micron,base,fill,,,,,density deck: Metal1 34.79% Metal2 31.74%,,same with 0.5 um from other metal; Metal1 and Metal2 still under 35%
r2,r2,sign-off,-0.952,-2.886,0.064,global route 0,"0 router; deck: 50 TopMetal2 off grid, density",605356,flow changes: stitch after the output registers move; clock fanout split and far-load buffers; repair_design after hold repair; pad joins in strips; 33557 cells
r3,r3,sign-off (stopped before drc and lvs),0.166,0.000,0.061,global route 0,not finished,,first ECO round on sign-off's parasitics (repair; SPI test clock 0.41 ns; bus chains); new fill; pad strips on a 10 nm grid; 14 slew and 23 load misses and one port register 0.77 ns early left
r4,base,sign-off,0.166,0.000,0.060,global route 0,0,605429,second ECO round: test clock delay on the cloned multiplexer too; 31 drivers one size up; 12 SRAM input slews and one 312 fF load left; figures recorded then replaced by r5
r5,base,sign-off,0.166,0.000,0.060,global route 0,0,605625,third ECO round: 12 buffers for the slew misses; SIGNOFF OPEN with two loads over 300 fF and the bond-pad top layer pending; recorded in runs/signoff.csv
r6,r6,ECO (stopped),,,,,,,fourth ECO round with set_max_capacitance 0.27 on the design: 589 drivers up and 300 buffers and 1173 nets to reroute; stopped before routing since the limit bound every cell
c1,c1,ECO and sign-off timing (slack electrical clocks antenna corners),0.166,0.000,0.060,global route 0,not run,605645,third ECO round (loads judged again on the rerouted result; 270 fF margin on 300 fF drivers) on r5's routed database: no slew or load miss; fill keep-out from the core's rows; layout identical to r7 (same 6_final.odb; strmcmp equal GDS)
r7,base,sign-off (clean checkout),0.166,0.000,0.060,global route 0,0,605645,make signoff SIGNOFF_FLAGS=--record from a fresh clone of 4b4a8ab in 2 h 8 min; SIGNOFF OPEN with only the tool: top-layer row; every own script passes; figures recorded in runs/signoff.csv
c2,c2,ECO and GDS,,,,,,605645,ECO rounds with each corner's SPEF at its own scale (the fast corner had 0.786 of the extraction instead of 0.88): same 6_final.odb as r7 byte for byte and strmcmp equal GDS
release,base,sign-off --release on r7's layout,0.166,0.000,0.060,global route 0,0,605645,SIGNOFF FAIL: 29 passed and only the routing top layer (the tool: row) failed under the release bars; record 17 of 17 against r7; 50 min
c3,c3,ECO and sign-off timing (slack electrical clocks antenna corners),0.157,0.000,0.060,global route 0,not run,,trial: a buffer on the scan branch of 14 output registers (change not kept); fill coupling drawn setup -0.272 ns against r7's -0.142 since out_data[15]'s long net is its own chain net; not adopted
drc_extra_c1,c1,drc with the extra rules (--only drc; extra_rules true; patience 24),,,,,0,,release layout (same database and GDS geometry as r7): main density and all six extra groups clean in 4 h 16 min (front-end 247 min; LU.c group 230 min); 958 Pad.fR markers inside black boxes noted and not counted
b1,b1,sign-off (timing alone; drc alone; then whole),0.374,0.000,0.145,global route 0,not run,,trial of release 1.1: kit sheet resistance in the wire estimates (global-route hold repair 190 endpoints and 208 buffers; r7 795 and 782); bus subtree with out_clk and sized chains (bus setup 0.543 and hold 0.327 ns); hold cells taken down (585 of 985) and a 0.15 ns ECO hold margin; wider fill spacing; drawn fill setup 0.123 ns with the spacing alone
b1_keepout_all,b1,drc on the filled GDS,,,,,1,,fill keep-out around the 20 worst setup and hold paths of every mode with 2.5 um on the neighbouring layers: drawn fill setup 0.371 ns; M3Fil.h 23.96% in the window at (800; 1600); not kept
b1_keepout_setup,b1,drc on the filled GDS and fill coupling,0.374,0.000,0.145,,0,,fill keep-out around the 20 worst setup paths of func and mbist with 0.5 um on the neighbouring layers: drc passes (lowest Metal3 window 25.16%); drawn fill setup 0.371 and hold 0.143 ns; one-sided hold 0.101 ns
r8,base,sign-off (clean checkout),0.374,0.000,0.145,global route 0,0,600668,make signoff SIGNOFF_FLAGS=--record from a fresh clone of 9938a25 in 1 h 55 min (release 1.1); SIGNOFF OPEN with only the tool: top-layer row; every own script and check-views pass; 6_final.odb equal to trial b1's; figures recorded in runs/signoff.csv
endpoints_r8,base,make endpoints on r8,0.374,,0.145,,,,worst setup bist_pass (port budget) then the output bus bits from 0.543 ns; worst hold 0.145 ns on scan connections and hold chains; every session matched sign-off
grid_r8,base,make grid on r8,,,,global route 0,,,PASS grid: drop VDD 0.260% and VSS 0.238% at 49.44 mW (0.324% and 0.297% at 1.25 times); current density worst 40.7% of the share (Metal1); Metal5 over the strips 12.9 to 13.0%
fill_r8,base,make fill-coupling on r8 (50 endpoints a mode),0.374,,0.145,,,,drawn fill: setup 0.371 ns and hold 0.143 ns; bound 0.114 (bist_pass) and 0.131 ns; one-sided hold 0.101 ns; no path with a negative bound
release_1_1,base,sign-off --release on r8's layout,0.374,0.000,0.145,global route 0,0,600668,SIGNOFF FAIL: 29 passed and only the routing top layer (the tool: row) failed under the release bars; record 17 of 17 against r8; 45 min
e1,bus_phase,sign-off of the ECO on r8's layout,0.374,0.000,0.145,global route 0,0,598614,make bus-phase (12 min 41 s) and signoff run of kolyma_efc_bus_phase.toml; 28 passed; frozen failed until its except list named the 133 chain cells and out_clk (then 8 of 8); routing failed on the tool: top-layer row only; bus worst bit setup 1.806 ns at slow and hold 1.928 ns at fast
fill_e1,bus_phase,make fill-coupling on e1 (50 endpoints a mode),0.374,,0.145,,,,drawn fill: setup 0.371 ns and hold 0.145 ns; bound 0.114 (bist_pass) and 0.128 ns; one-sided hold 0.098 ns; no path with a negative bound
r9,bus_phase,sign-off (clean checkout),0.374,0.000,0.145,global route 0,0,598614,make signoff SIGNOFF_FLAGS=--record from a fresh clone of 77b5b1e in 3 h 05 min (release 1.2): release 1.1 rebuilt with r8's 6_final.odb then the ECO (6_final.odb equal to e1's); SIGNOFF OPEN in both configurations with only the tool: top-layer row; every own script on both layouts; bus worst bit setup 1.806 ns at slow and hold 1.928 ns at fast
grid_r9,bus_phase,make grid on r9's ECO sign-off,,,,global route 0,,,PASS grid: drop VDD 0.260% and VSS 0.238% at 49.46 mW (0.325% and 0.297% at 1.25 times); current density within 70% of the limits
endpoints_r9,bus_phase,make endpoints on r9's ECO sign-off,0.374,,0.145,,,,worst setup bist_pass then store_data from 1.280 ns (the output bus left the list); worst hold 0.145 ns; every session matched sign-off
drc_extra_e1,bus_phase,make drc-extra on e1's GDS (equal to r9's by strmcmp),,,,,0,,PASS drc 3 of 3 with the kit's extra rules in 4 h 12 min (15147 s); 958 Pad.fR markers inside the bond pads and I/O cells not counted
release_1_2,bus_phase,sign-off --release of the ECO on r9's layout,0.374,0.000,0.145,global route 0,0,598614,SIGNOFF FAIL: 29 passed; failed mutants (25 of 30 by the locked bench alone; the out_clk inversion mutant survives it) and the tool: routing row; record 17 of 17 against r9; 47 min
bp121_function,bus_phase,"sign-off --only design,bench,gatesim,coverage,mutants on e1's layout",,,,,,,the ECO's copy of the testbench with eco/bus_phase_bench.patch (host window at each rising out_clk edge); bench 11 runs and gatesim 22 of 22 pass; mutants 26 of 30 and 19 of 20 by the design's own bench alone (the out_clk inversion mutant caught); a trial twelfth run (+test=settings) left the same five survivors and was not added
r10,bus_phase,sign-off (clean checkout),0.374,0.000,0.145,global route 0,0,598614,make signoff SIGNOFF_FLAGS=--record from a fresh clone of ea88c89 in 3 h 12 min (release 1.2.1): both 6_final.odb equal to r9's and both filled GDS equal by strmcmp; SIGNOFF OPEN in both configurations with only the tool: top-layer row; every own script on both layouts and bus-phase-main-bench-bad failing as it must; signoff.csv unchanged
grid_r10,bus_phase,make grid on r10's ECO sign-off,,,,global route 0,,,PASS grid: drop VDD 0.260% and VSS 0.238% at 49.46 mW (0.325% and 0.297% at 1.25 times); drop maps in doc/images redrawn from this run
density_r10,bus_phase,make density-windows on r10's filled GDS files,,,,,,,PASS on both: ECO lowest Metal3 25.13% and release 1.1 25.16% in the window (800 1600) to (1600 2400); Activ 25.90%; every layer of both within its rule
release_1_2_1,bus_phase,sign-off --release of the ECO on r10's layout,0.374,0.000,0.145,global route 0,0,598614,SIGNOFF FAIL: 30 passed; failed only the tool: routing row; mutants 26 of 30 and 19 of 20 by the design's own bench (the patched testbench); record 17 of 17 against r9's figures; 50 min 30 s
power_r10,bus_phase,make power-tables on r10's sign-off,,,,,,,"power 49.457 mW by class (clock tree 16.970, of which tree builder sg13g2_buf_16 15.24; sequential 12.102; macros 12.610; pads 6.221); 1,353 delay cells in the final database (778 from the tree stage, 426 of them on scan paths; 91 on sensor inputs); worst clock pin slew at typ 99.9 ps"
pa121,base,sim/enable_duty.py on the workload (release 1.2.1 RTL),,,,,,,"1,248 enabled flops without a gate, 1,111 idle on average; 3,477 flops clocked on average; 87% to 94% of the scanner's clear writes write zero over zero"
pa13,base,sim/enable_duty.py on the workload (release 1.3 RTL),,,,,,,"204 enabled flops without a gate; 2,050 flops clocked on average; no zero-over-zero clear writes, bitmap writes less 21,718"
rtl13,base,"sign-off --only lock,design,bench,gatesim,coverage,mutants on make synth (release 1.3 RTL)",,,,,,,"bench 16/16, coverage 99.5% lines and 98.7% branches, mutants 27 of 30 and 19 of 20, gatesim 11 of 12 (the final netlist item needs a layout); 20,047 cells, 52 clock gates"
c0,c0,tree stage (release 1.2.1 RTL),,,,,,,"flow of b382592 with the platform's buf_16 tree; hold by mode and scan chain per gate: 421 hold cells at the tree stage (r10: 778); make power-estimate with r10's activity 49.07 mW, clock 16.74; 36 more hold cells at global route"
c1,c1,global route (release 1.2.1 RTL),,,,,,,"CTS_BUF_LIST buf_2/4/8, the tree builder takes buf_8: 412 hold cells at the tree stage; estimate 43.11 mW, clock 10.84 at the tree stage, 44.09 and 11.65 at global route; func at slow -0.198 ns at global route (bist_pass)"
c2,c2,tree stage (release 1.2.1 RTL),,,,,,,"buf_8 root, buf_4 tree, buf_2 leaves: estimate 39.29 mW, clock 7.28, but 674 hold cells at the tree stage; not taken"
d1,base,global route (release 1.3 RTL),,,,,,,"52 gates, buf_8 tree: 522 hold cells at the tree stage, 7 at global route; mean clk arrival 3.888 ns; global route estimate func +0.416 ns (bist_pass), mbist -1.443 ns at spi_miso (the tree builder's tap of the SPI clock mux, its register 1.2 ns after the mean)"
e1,e1,"sign-off --only parasitics,slack,clocks,electrical,power on the dev layout",-0.497,,0.111,,,,"SPI mux tapped for the SPI registers' mean; power 28.995 mW (clock 7.224, sequential 7.979, macros 6.087, pads 6.227); setup func -0.107 ns (read_word to B_ADDR of bank0 macro 3, not seen by the ECO's two-corner session), mbist -0.497 ns at spi_miso; hold +0.111 ns (func, fast)"
e2,e2,global route (release 1.3 RTL),,,,,,,"SPI mux tapped where the spi_miso register meets 0.3 ns before the mean, taps up to 2 mm: mbist spi_miso +0.123 ns and func bist_pass +0.270 ns at global route"
eco_setup_e1,e1,flow/eco_setup.tcl on e1's routed database,0.523,,0.111,,,,"func at the slow corner alone: 8 endpoints repaired by 2 resizes and 1 pin swap, 10 nets rerouted; re-extracted: setup +0.523 ns (slow), hold +0.111 ns (fast)"
r11a,base,route (clean checkout of b382592),,,,,,,"stopped during detailed route by a process kill meant for a trial; no result"
r11b,base,ECO stage (clean checkout of ac1bad9),,,,,,,"flow/bus_timing.tcl crashed (signal 11) reading an arrival before the timing graph was built; fixed in a93a02e"
r11c,base,ECO stage (clean checkout of a93a02e),,,,,,,"the checkout moved to b31df51 (flow/eco.tcl dont_touch fix) during detailed route; stopped in the ECO stage once e1's sign-off showed the setup miss that the ECO's session did not see"
r12,base,sign-off (clean checkout),0.375,0.000,0.120,global route 0,0,552928,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of 06f7fda in 2 h 16 min (release 1.3): SIGNOFF FAIL, 27 passed, failed clocks (port registers of the test modes 1.150 ns in mbist, SPI registers before the mean; sen_clk 0.508 ns in func), open routing (tool); power 29.000 mW (clock 7.230, sequential 7.973, macros 6.087, pads 6.228); 821 hold and delay cells; mutants 27 of 30 and 19 of 20; DRC and LVS clean; own checks pass"
grid_r12,base,make grid on r12's sign-off,,,,,,,"PASS grid: drop VDD 0.147% and VSS 0.132% at 29.0 mW (0.184% and 0.165% at 1.25 times); drop maps in doc/images redrawn from this run"
density_r12,base,make density-windows on r12's filled GDS,,,,,,,"PASS: lowest Metal3 25.14% in the window (800 1600) to (1600 2400), Activ 25.77%, every layer within its rule"
bus_window_r12,base,make bus-window on r12's sign-off,,,,,,,"worst bit +1.915 ns setup at slow, +1.899 ns hold at fast; hold at slow +0.389 ns, setup at fast +0.960 ns"
power_r12,base,make power-tables on r12's sign-off,,,,,,,"tables written, run FAIL: 304 clock tree cells below generate-loop gates not matched (escaped names), kinds 6.786 mW against the class's 7.230 mW; 821 delay cells (539 tree stage, 12 global route, 269 ECO first round, 1 branch); 128 on sensor inputs"
ci_06f7fda,base,.ci/run from a fresh clone with an empty HOME,,,,,,,"pass in 11 min 15 s (beside r12)"
release_1_3a,base,sign-off --release on r12's layout,,,,,,,"killed by the kernel for memory after 23 min beside the recording run and the extra DRC rules; lines up to then as r12's (routing failed, clocks failed, others passed); rerun alone"
release_1_3,base,sign-off --release on r12's layout (alone),0.375,0.000,0.120,global route 0,0,552928,"SIGNOFF FAIL: 28 passed; failed routing (tool row) and clocks (port registers of the test modes); mutants 27 of 30 and 19 of 20 by the design's own bench; record 17 of 17; DRC and LVS clean; 52 min 46 s"
power_r12b,base,make power-tables on r12's sign-off (escaped names matched),,,,,,,"PASS: clock tree kinds sum to the class's 7.230 mW; tree builder 1276 sg13g2_buf_8 6.129 mW, 295 at stage 18 1.840 mW; 821 delay cells as power_r12"
f1,f1,4_cts from r12's placement (commit 8fbefe9 clock stage),,,,,,,"clock stage at placement parasitics, slow: sen_clk input registers within 0.3 ns of the sen_clk mean 2.098 (up to 7 levels up); test modes with mean of clk 3.888: sen_clk mux port registers 3.847, spi_sck mux 3.906, spi_miso register 3.553 after 4 delay buffers; earlier tries of the step: the uncommitted first ended the spi_sck mux 0.517 ns after the mean, 0ed3a1d left the sen_clk mux on a tap it had not measured, 3826c17 ended the sen_clk mux 0.184 ns after the mean"
r13a,base,clean checkout of 0ed3a1d,,,,,,,"stopped during synthesis by hand: the same step's trial on r12's placement showed a tap left unmeasured, fixed in 3826c17"
r13b,base,clean checkout of 3826c17,,,,,,,"stopped during placement by hand: the trial showed the sen_clk mux's port registers 0.184 ns after the mean for want of an earlier tap, fixed in 8fbefe9"
r13,base,make signoff SIGNOFF_FLAGS=--record from a fresh clone of 8fbefe9 (10:57 to 13:05),0.158,0.000,0.117,global route 0,0,551329,"SIGNOFF FAIL: 26 passed; failed clocks (sen_clk in func 0.552 ns, input_y[6]; mbist slow 0.704 ns, input_y[2] early) and electrical (test_mode p2c slew 1.223 ns against 1.2), routing open (tool row); power 29.031 mW, clock tree 7.273 mW; setup 0.158 ns in mbist at spi_miso (func 0.390); 699 hold* cells and 4 branch cells; equiv, gatesim, DRC and LVS pass; the release run was not started"
r14,base,make signoff SIGNOFF_FLAGS=--record from a fresh clone of 4d9d3b3 (12:42 to 14:44),0.158,0.000,0.127,global route 0,0,551554,"SIGNOFF OPEN: 28 passed, only routing open (tool row); clocks 21 of 21 (port registers 0.477 ns at bist_pass, sen_clk 0.235 ns), electrical 28 of 28; power 29.019 mW, clock tree 7.281 mW; setup func +0.584 ns, mbist +0.158 ns at spi_miso; hold +0.127 ns; 723 hold* cells and 4 branch cells; DRC and LVS clean"
release_1_3_1,base,sign-off --release on r14's layout (beside the recording run),0.158,0.000,0.127,global route 0,0,551554,"SIGNOFF FAIL: 29 passed; failed routing (tool row) alone; mutants 27 of 30 and 19 of 20 by the design's own bench; record 17 of 17; 46 min 49 s"
ci_4d9d3b3,base,.ci/run from a fresh clone with an empty HOME,,,,,,,"exit status 0 in 8 min 51 s (a first run the same hour took 8 min 28 s, its exit status not captured)"
grid_r14,base,make grid on r14's sign-off,,,,,,,"PASS: drop VDD 0.152% and VSS 0.129% at peak, 0.189% and 0.161% at 1.25 times 29.0 mW; current density within 70%"
density_r14,base,make density-windows on r14's filled GDS,,,,,,,"PASS: lowest Metal3 25.20% in the window (800 1600) to (1600 2400), Activ 25.76%"
bus_window_r14,base,make bus-window on r14's sign-off,,,,,,,"worst bit +1.930 ns setup at slow, +1.901 ns hold at fast; hold at slow +0.365 ns, setup at fast +0.961 ns"
power_r14,base,make power-tables on r14's sign-off,,,,,,,"PASS: 29.019 mW, clock tree 7.281 mW in 1762 cells; 723 hold* (453 tree stage, 10 global route, 260 ECO first round), 88 on sensor inputs; macro clock pins up to 189.0 ps at typ"
endpoints_r14,base,make endpoints on r14's sign-off,,,,,,,"every session equal to sign-off's worst slack"
fill_r14,base,make fill-coupling on r14,,,,,,,"drawn fill: setup +0.157 ns (mbist), hold +0.131 ns, one-sided hold +0.065 ns; bound -0.123 ns at spi_miso in mbist"
views_bad_r14,base,make check-views-bad on r14's views,,,,,,,"every bad view failed as it must"
drc_extra_r12,base,make drc-extra on r12's GDS (second start 10:06),,,,,,,"stopped by hand at 14:30, unfinished and without a verdict, to give its memory to r14's two sign-off runs"
bench_81fdadf,base,"signoff run --only design,bench on the RTL at 81fdadf",,,,,,,"FAIL: held_to_fall fails in sensor_reset (20.370 us), chip_reset (60.077 us) and spi (190.647 us), at the first CTRL.SEN_RST write of each"
function_8ade692,base,"signoff run --only design,bench,coverage and --only mutants on the RTL at 8ade692",,,,,,,"PASS: bench 16 of 16, coverage 99.6% lines and 98.7% branches, mutants 27 of 30 and 19 of 20 (survivors 5, 17, 29 and 99)"
r15,base,make signoff SIGNOFF_FLAGS=--record from a fresh clone of 8ade692 (20:48 to 21:02),,,,,,,"stopped at the tree stage: no port register below clone_1_u_core.u_reset_ctrl.u_mux_spi_sck.u_cell, a clone that the tree builder made for one far load (and clone_1_u_core.u_bist.u_gate.u_cell)"
c1,base,make cts in r15's checkout with the clock stage of ddb60a8,,,,,,,"both clones removed, their loads back on u_core.spi_sck_core and u_core.u_bist.bist_clk; the stage ended normally in 232 s"
r15b,base,make signoff SIGNOFF_FLAGS=--record from a fresh clone of ddb60a8 (21:20 to 00:13),-0.316,,-0.052,global route 0,1,557863,"SIGNOFF FAIL: 26 passed; failed drc (M3Fil.h, one 800 um window) and slack (bist_pass -0.316 ns in func and mbist, spi_miso -0.105 ns in mbist, hold -0.052 ns at u_core.u_line_buffer.newest[27] in every mode); routing open (tool row); power 29.217 mW, clock tree 7.389 mW; mean clk arrival 3.909 ns at slow; port skew 0.436 ns"
release_1_3_2,base,sign-off --release on r15b's layout (beside the recording run),-0.316,,-0.052,global route 0,1,557863,"SIGNOFF FAIL: 27 passed; failed routing (tool row), drc and slack; mutants 27 of 30 and 19 of 20; record 17 of 17 against r15b's figures; 59 min 32 s"
t1,base,flow/eco_ports.tcl (not kept) on r15b's ECO database after the branch round,,,,,,,"a copy of the BIST clock gate beside the bist_pass register, tapped within 700 um of the register tree: the nearest net arrived at 3.683 ns, which with the gate's 0.230 ns would put the register after its present 3.807 ns; the spi_miso register read 0.430 ns before the mean of clk in mbist on that extraction and was left; the step was not kept"
grid_r15b,base,make grid on r15b's sign-off,,,,,,,"PASS: drop VDD 0.188% and VSS 0.134% at peak, 0.235% and 0.168% at 1.25 times 29.22 mW; current density within 70%"
density_r15b,base,make density-windows on r15b's filled GDS,,,,,,,"FAIL: Metal3 24.40% in the window (800 1600) to (1600 2400); Activ 25.74%"
bus_window_r15b,base,make bus-window on r15b's sign-off,,,,,,,"worst bit +1.836 ns setup at slow, +1.935 ns hold at fast; hold at slow +0.456 ns, setup at fast +0.919 ns"
power_r15b,base,make power-tables on r15b's sign-off,,,,,,,"PASS: 29.217 mW, clock tree 7.389 mW in 1689 cells; 1171 hold* (426 tree stage, 151 global route, 594 ECO first round); trees up to 22 buffers deep; two macro clock pins at 151.1 ps at typ"
endpoints_r15b,base,make endpoints on r15b's sign-off,,,,,,,"every session equal to sign-off's worst slack"
hold_alone_r15b,base,make hold-alone on r15b,,,,,,,"-0.052 ns in func, scan_shift and mbist at the fast corner alone, as sign-off"
fill_r15b,base,make fill-coupling on r15b,,,,,,,"drawn fill: setup -0.318 ns at bist_pass, -0.108 ns at spi_miso in mbist; hold -0.028 ns at newest[27]; one-sided hold -0.114 ns; bound -0.724 ns at bist_pass; no other negative bound"
views_bad_r15b,base,make check-views-bad on r15b's views,,,,,,,"every bad view failed as it must"
ci_f03ebfe,base,.ci/run from a fresh clone with an empty HOME,,,,,,,"exit status 0 in 12 min 13 s"
c2,base,make cts in r15's checkout with the far-load rule left off loads that are tree buffers (not committed),,,,,,,"53 far-load buffers (c1: 99); mean clk arrival 3.804 ns estimated at placement (c1: 4.087 ns); spi_miso register 0.255 ns before it in the test modes; not routed"
c3,base,make cts and make route in r15's checkout with clock stage of c2 plus the bist_pass gate copy and early taps aimed 0.3 ns before the mean (not committed as run),,,,,,,"routed; ECO first round, then port_clock.tcl on its extraction: mean clk arrival 3.988 ns in mbist (r15b 3.893); the 1374 registers below the line buffer's gate at 5.187 ns (r15b 4.813), the estimate at placement had read them at 4.258 ns; bist_pass register 2.993 ns, spi_miso register 3.688 ns with -0.106 ns; no window between the port band and the output budget for either; eco.tcl added 4 buffers ahead of bist_pass_clock_gate and routed them; stopped in the setup round"
h1,base,flow/eco_hold.tcl on r15b's setup-round database,,,,-0.053,,,"fast corner alone: hold -0.053 ns in func before repair (sign-off -0.052 ns), 21 hold buffers, +0.115 ns in every mode after rerouting (hold_alone.tcl on its extraction); setup at the slow corner unchanged (+0.740 ns inside the core, bist_pass -0.315 ns as before)"
f1,base,flow/fill.py with a refill of the net keep-out in windows under 26% (not kept),,,,,,,"on r15b's sealed GDS: Metal3 window (800 1600) to (1600 2400) 24.47% (was 24.40%); with an empty keep-out file the window reads 24.65%, so the keep-out was not the cause; fill.py took 423 s instead of 177 s"
f2,base,flow/fill.py with Metal3 0.75 um at 5.7 um and Metal4 1.0 um at 6.2 um on r15b's sealed GDS,,,,,,,"density report PASS: Metal3 26.85% and Metal4 33.85% in the window (800 1600) to (1600 2400); Metal3 highest 63.66%"
c5,base,make cts on r15b's placement (trial area) at 36ea7f5's clock stage,,,,,,,"mean 3.804 ns estimated; spi_miso register 3.410 ns and bist_pass register 3.421 ns estimated; sensor and SPI multiplexer taps as in c2"
c6,base,make cts and global route on r15b's placement (trial area) at 0f5a608's clock stage,,,,,,,"gates of the line buffer and the filter tapped again within 400 um; estimated mean 3.641 ns at placement; at global route (estimate_parasitics -global_routing, mbist, midway arrivals) mean 3.844 ns with the line buffer's registers at 4.050 ns, where c3's global route read 4.137 ns and 5.097 ns and c3's extraction 3.988 ns and 5.187 ns"
r16,base,make signoff --record from a fresh clone of 0f5a608; stopped in the ECO setup round,,,,,,,"synth to route 02:50 to 03:50; ECO first round then port_clock.tcl: mean clk arrival 3.528 ns in mbist (r15b 3.893); bist_pass register 2.598 ns with window 3.177 to 3.436 ns, 6 buffers added; spi_miso register 3.193 ns with window 3.206 to 3.581 ns, 1 buffer added; the setup round read +0.176 ns at bist_pass and +1.039 ns inside the core, then OpenROAD 26Q2 stopped with a segmentation fault in estimateSlewsAfterBufferRemoval (04:16)"
ci_0f5a608,base,.ci/run from a fresh clone with an empty HOME,,,,,,,"exit status 0 in 12 min 54 s"
r16b,base,make signoff --record in r16's checkout at c63464c (stages through route kept by their hashes; ECO onward redone),0.230,,0.125,global route 0,0,550603,"SIGNOFF FAIL: 27 passed; failed clocks (port_skew mbist slow clk 0.5067 ns, sensor input registers, 6 of 84); routing open (tool row); slack 63 of 63; DRC 3 of 3; LVS 25 of 25; power 28.88 mW; mean clk arrival 3.546 ns func and 3.526 ns mbist; port_clock.tcl: bist_pass +6 buffers, spi_miso +1; hold round +0.124 ns before, 16 cells; 04:51 to 06:48"
release_1_3_3_r16b,base,sign-off --release on r16b's layout (beside the recording run),0.230,,0.125,global route 0,0,550603,"SIGNOFF FAIL: 27 passed; failed routing (tool row), clocks and record (read r15b's figures: the bars ended at 06:45, before the recording run wrote r16b's); mutants 27 of 30 and 19 of 20"
clock_groups_r16b,base,make clock-groups on r16b,,,,,,,"mean 3.526 ns at 4869 registers (mbist, slow, midway); line buffer 1374 registers at 3.737 ns (r15b 4.812); filter 150 at 3.823 ns (r15b 4.502); ungated 518 at 3.259 ns"
hold_alone_r16b,base,make hold-alone on r16b,,,,,,,"+0.125 ns in func, scan_shift and mbist at the fast corner alone"
density_r16b,base,make density-windows on r16b's filled GDS,,,,,,,"PASS: lowest Activ 25.73%, Metal1 37.13%, Metal2 27.30%, Metal3 27.20%, Metal4 34.59%, Metal5 25.77%"
grid_r16b,base,make grid on r16b's sign-off,,,,,,,"PASS: drop VDD 0.161% and VSS 0.126% at peak, 0.201% and 0.157% at 1.25 times 28.88 mW; current density within 70%"
bus_window_r16b,base,make bus-window on r16b's sign-off,,,,,,,"worst bit +1.825 ns setup at slow, +1.954 ns hold at fast; hold at slow +0.501 ns, setup at fast +0.912 ns"
power_r16b,base,make power-tables on r16b's sign-off,,,,,,,"1660 clock tree cells (7.095 mW); 815 delay cells, 812 hold* (494 tree stage, 77 global route, 225 ECO first round, 16 ECO hold round); two macro clock pins at 151.2 ps at typ"
endpoints_r16b,base,make endpoints on r16b's sign-off,,,,,,,"every session equal to sign-off's worst slack (setup +0.2296 ns func and mbist, +4.9028 ns scan_shift; hold +0.1255 ns)"
fill_r16b,base,make fill-coupling on r16b,,,,,,,"drawn fill: setup +0.2296 ns, hold +0.1069 ns, one-sided hold +0.0116 ns; negative bounds only at bist_pass (-0.033 ns) and spi_miso (-0.149 ns in mbist)"
views_bad_r16b,base,make check-views-bad on r16b's views,,,,,,,"every bad view failed as it must"
ci_8022b4b,base,.ci/run from a fresh clone with an empty HOME,,,,,,,"exit status 0 in 13 min 35 s"
r16c,base,"ECO band round (flow/eco_band.tcl at 2615c82) on r16b's routed database, the eco target's last extraction and load report by hand, then make final views and signoff --record",0.230,,0.060,global route 0,0,550612,"SIGNOFF OPEN: 28 passed; open routing (tool row); one sg13g2_buf_2 ahead of the sen_clk multiplexer's clk input (earliest port register 0.507 ns before the mean of 3.526 ns); clocks 21 of 21, port skew 0.469 ns; hold +0.060 ns at the slow corner from the sensor pins in scan_shift and mbist, +0.125 ns at the fast corner; power 28.88 mW; DRC 3 of 3; LVS 25 of 25; 06:12 to 07:46"
release_1_3_3,base,sign-off --release on r16c's layout (beside the recording run),0.230,,0.060,global route 0,0,550612,"SIGNOFF FAIL: 29 passed; failed routing (tool row) alone; mutants 27 of 30 and 19 of 20; record 17 of 17 against r16c's figures"
r16c_routing,base,"signoff run --only routing on r16c's final database at 33f4d3e, the tool row tried again",,,,,,,"routing open: top_layer fails on the 50 bond pads on TopMetal2 (signoff 1.6d); inside, opens (0 of 30173), rules (0 violations), shorts and top_supply_layer pass; TopMetal1 and TopMetal2 wire length 0; 4 min 38 s at -j 4"
ci_8f433ee,base,.ci/run from a fresh clone with an empty HOME,,,,,,,"exit status 0 in 14 min 9 s"
