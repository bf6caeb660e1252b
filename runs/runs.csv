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
