name,figure,value
kolyma_efc,bench_lost_events,0
kolyma_efc,bench_scan_cycles,726
kolyma_efc,cell_area_um2,550612
kolyma_efc,core_area_um2,5.32489e+06
kolyma_efc,die_area_um2,9.50966e+06
kolyma_efc,excepted_endpoints,454
kolyma_efc,exceptions,18
kolyma_efc,hold_slack_ns,0.059609
kolyma_efc,max_delays_ns,10
kolyma_efc,period_ns,10
kolyma_efc,power_mw,28.8771
kolyma_efc,setup_slack_ns,0.22971
kolyma_efc,synth_cells,20099
kolyma_efc,timed_endpoints,34481
kolyma_efc,wire_length_um,2.41908e+06
kolyma_efc_bus_phase,bench_lost_events,0
kolyma_efc_bus_phase,bench_scan_cycles,726
kolyma_efc_bus_phase,cell_area_um2,598614
kolyma_efc_bus_phase,core_area_um2,5.32489e+06
kolyma_efc_bus_phase,die_area_um2,9.50966e+06
kolyma_efc_bus_phase,excepted_endpoints,454
kolyma_efc_bus_phase,exceptions,18
kolyma_efc_bus_phase,hold_slack_ns,0.144771
kolyma_efc_bus_phase,max_delays_ns,10
kolyma_efc_bus_phase,period_ns,10
kolyma_efc_bus_phase,power_mw,49.4565
kolyma_efc_bus_phase,setup_slack_ns,0.374324
kolyma_efc_bus_phase,synth_cells,21714
kolyma_efc_bus_phase,timed_endpoints,34252
kolyma_efc_bus_phase,wire_length_um,2.26829e+06
