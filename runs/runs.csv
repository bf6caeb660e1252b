run,variant,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
first_placement,base,place,-3.049,-11.648,-0.409,GPL 17.28% of tiles,not run,574606,first RTL (507421 um2 measured); no setup repair; func at slow_1p08V_125C with ideal clocks
setup_repair,base,place,0.099,0.000,-0.414,GPL 18.35% of tiles,not run,498896,second RTL (435082 um2 measured); repair_timing -setup after detailed placement
timing_driven,tdp,place,0.778,0.000,-0.353,GPL 19.85% of tiles; global route 0,not run,494807,timing-driven global placement without repair
bands_exclusive,bands,detailed placement failed,,,,GPL 21.20% of tiles,not run,,fences for the north and south bands; DPL-0036 on 13 cells
bands,bands,place,1.135,0.000,-0.310,GPL 21.20% of tiles; global route overflow after 26 extra iterations (stopped),not run,508007,fences with a legalization reach of 250 rows
strap_pitch_60,p60,place,0.802,0.000,-0.320,GPL 21.36% of tiles,not run,507414,TopMetal1 and TopMetal2 straps at 60 um per net
no_fences,nofence,place,1.080,0.000,-0.389,GPL 20.74% of tiles; global route 0,not run,500720,same RTL and grid as the fenced run
final,base,place,1.153,0.000,-0.316,GPL 18.19% of tiles; global route 0,not run,501315,north band 100 um and datapath band 1076 um; straps at 60 um; 4859 scan flops
