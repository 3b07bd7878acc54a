name,figure,value
kinross,bench_chain_pass_cycles,2
kinross,bench_regeneration_cycles,1500
kinross,bench_tap_products_per_thousand_cycles,16000
kinross,bench_trigger_gate_cycles,3
kinross,cell_area_um2,2.85095e+06
kinross,core_area_um2,4.96175e+06
kinross,die_area_um2,5.04639e+06
kinross,excepted_endpoints,3418
kinross,exceptions,14
kinross,hold_slack_ns,0.02715
kinross,max_delays_ns,48
kinross,period_ns,8
kinross,power_mw,142.969
kinross,setup_slack_ns,0.533452
kinross,synth_cells,162111
kinross,timed_endpoints,83288
kinross,wire_length_um,7.99069e+06
kinross-1.1,bench_chain_pass_cycles,2
kinross-1.1,bench_regeneration_cycles,1500
kinross-1.1,bench_tap_products_per_thousand_cycles,16000
kinross-1.1,bench_trigger_gate_cycles,3
kinross-1.1,cell_area_um2,2.86953e+06
kinross-1.1,core_area_um2,4.96175e+06
kinross-1.1,die_area_um2,5.04639e+06
kinross-1.1,excepted_endpoints,3430
kinross-1.1,exceptions,14
kinross-1.1,hold_slack_ns,0.026901
kinross-1.1,max_delays_ns,48
kinross-1.1,period_ns,8
kinross-1.1,power_mw,143.057
kinross-1.1,setup_slack_ns,0.305802
kinross-1.1,synth_cells,161533
kinross-1.1,timed_endpoints,83618
kinross-1.1,wire_length_um,8.11868e+06
kinross-1.2,bench_chain_pass_cycles,2
kinross-1.2,bench_regeneration_cycles,1500
kinross-1.2,bench_tap_products_per_thousand_cycles,16000
kinross-1.2,bench_trigger_gate_cycles,3
kinross-1.2,cell_area_um2,2.89868e+06
kinross-1.2,core_area_um2,4.96175e+06
kinross-1.2,die_area_um2,5.04639e+06
kinross-1.2,excepted_endpoints,3430
kinross-1.2,exceptions,14
kinross-1.2,hold_slack_ns,0.056778
kinross-1.2,max_delays_ns,48
kinross-1.2,period_ns,8
kinross-1.2,power_mw,143.947
kinross-1.2,setup_slack_ns,0.471195
kinross-1.2,synth_cells,163336
kinross-1.2,timed_endpoints,83630
kinross-1.2,wire_length_um,8.18035e+06
kinross-1.3,bench_chain_pass_cycles,2
kinross-1.3,bench_regeneration_cycles,1500
kinross-1.3,bench_tap_products_per_thousand_cycles,16000
kinross-1.3,bench_trigger_gate_cycles,3
kinross-1.3,cell_area_um2,2.88556e+06
kinross-1.3,core_area_um2,4.96175e+06
kinross-1.3,die_area_um2,5.04639e+06
kinross-1.3,excepted_endpoints,3430
kinross-1.3,exceptions,14
kinross-1.3,hold_slack_ns,0.064145
kinross-1.3,max_delays_ns,48
kinross-1.3,period_ns,8
kinross-1.3,power_mw,115.36
kinross-1.3,setup_slack_ns,0.528948
kinross-1.3,synth_cells,164255
kinross-1.3,timed_endpoints,83902
kinross-1.3,wire_length_um,7.95439e+06
kinross-1.4,bench_chain_pass_cycles,2
kinross-1.4,bench_regeneration_cycles,1500
kinross-1.4,bench_tap_products_per_thousand_cycles,16000
kinross-1.4,bench_trigger_gate_cycles,3
kinross-1.4,cell_area_um2,2.88556e+06
kinross-1.4,core_area_um2,4.96175e+06
kinross-1.4,die_area_um2,5.04639e+06
kinross-1.4,excepted_endpoints,3430
kinross-1.4,exceptions,14
kinross-1.4,hold_slack_ns,0.064176
kinross-1.4,max_delays_ns,48
kinross-1.4,period_ns,8
kinross-1.4,power_mw,114.636
kinross-1.4,setup_slack_ns,0.528948
kinross-1.4,synth_cells,164256
kinross-1.4,timed_endpoints,83902
kinross-1.4,wire_length_um,7.95625e+06
kinross-1.5,bench_chain_pass_cycles,2
kinross-1.5,bench_regeneration_cycles,1500
kinross-1.5,bench_tap_products_per_thousand_cycles,16000
kinross-1.5,bench_trigger_gate_cycles,3
kinross-1.5,cell_area_um2,2.89834e+06
kinross-1.5,core_area_um2,4.96175e+06
kinross-1.5,die_area_um2,5.04639e+06
kinross-1.5,excepted_endpoints,3442
kinross-1.5,exceptions,14
kinross-1.5,hold_slack_ns,0.036661
kinross-1.5,max_delays_ns,48
kinross-1.5,period_ns,8
kinross-1.5,power_mw,115.447
kinross-1.5,setup_slack_ns,0.515059
kinross-1.5,synth_cells,164039
kinross-1.5,timed_endpoints,83902
kinross-1.5,wire_length_um,7.92122e+06
kinross-1.6,bench_chain_pass_cycles,2
kinross-1.6,bench_regeneration_cycles,1500
kinross-1.6,bench_tap_products_per_thousand_cycles,16000
kinross-1.6,bench_trigger_gate_cycles,3
kinross-1.6,cell_area_um2,2.89834e+06
kinross-1.6,core_area_um2,4.96175e+06
kinross-1.6,die_area_um2,5.04639e+06
kinross-1.6,excepted_endpoints,3442
kinross-1.6,exceptions,14
kinross-1.6,hold_slack_ns,0.036661
kinross-1.6,max_delays_ns,48
kinross-1.6,period_ns,8
kinross-1.6,power_mw,115.447
kinross-1.6,setup_slack_ns,0.515059
kinross-1.6,synth_cells,164039
kinross-1.6,timed_endpoints,83902
kinross-1.6,wire_length_um,7.92122e+06
