name,figure,value
edc_tile,bench_latency_cycles,13
edc_tile,bench_samples_per_cycle,64
edc_tile,cell_area_um2,3272.19
edc_tile,core_area_um2,5454.9
edc_tile,die_area_um2,6029.16
edc_tile,excepted_endpoints,0
edc_tile,exceptions,2
edc_tile,hold_slack_ns,0.005146
edc_tile,period_ns,1
edc_tile,power_mw,9.56214
edc_tile,setup_slack_ns,0.00858
edc_tile,synth_cells,23210
edc_tile,timed_endpoints,7778
edc_tile,wire_length_um,104301
vandalia_edc,bench_latency_cycles,13
vandalia_edc,bench_samples_per_cycle,64
vandalia_edc,cell_area_um2,2711.05
vandalia_edc,core_area_um2,129570
vandalia_edc,die_area_um2,129765
vandalia_edc,excepted_endpoints,4
vandalia_edc,exceptions,6
vandalia_edc,hold_slack_ns,0.008708
vandalia_edc,latency_spread_cycles,0
vandalia_edc,max_delays_ns,0.5
vandalia_edc,period_ns,1
vandalia_edc,power_mw,191.169
vandalia_edc,setup_slack_ns,0.016633
vandalia_edc,synth_cells,8498
vandalia_edc,timed_endpoints,17732
vandalia_edc,wire_length_um,465922
vandalia_edc_eco1,bench_latency_cycles,13
vandalia_edc_eco1,bench_samples_per_cycle,64
vandalia_edc_eco1,cell_area_um2,2624.94
vandalia_edc_eco1,core_area_um2,129570
vandalia_edc_eco1,die_area_um2,129765
vandalia_edc_eco1,excepted_endpoints,4
vandalia_edc_eco1,exceptions,6
vandalia_edc_eco1,hold_slack_ns,0.002682
vandalia_edc_eco1,latency_spread_cycles,0
vandalia_edc_eco1,max_delays_ns,0.5
vandalia_edc_eco1,period_ns,1
vandalia_edc_eco1,power_mw,190.358
vandalia_edc_eco1,setup_slack_ns,0.009307
vandalia_edc_eco1,synth_cells,8498
vandalia_edc_eco1,timed_endpoints,17732
vandalia_edc_eco1,wire_length_um,471240
