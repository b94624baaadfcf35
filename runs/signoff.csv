name,figure,value
impulse_detector,bench_cycles,115958
impulse_detector,bench_erase_latency,9
impulse_detector,bench_power_from_ns,687806
impulse_detector,bench_power_to_ns,883620
impulse_detector,bench_samples_per_cycle,2
impulse_detector,cell_area_um2,1.16171e+06
impulse_detector,core_area_um2,5.19634e+06
impulse_detector,die_area_um2,5.3051e+06
impulse_detector,excepted_endpoints,10
impulse_detector,exceptions,11
impulse_detector,hold_slack_ns,0.038563
impulse_detector,max_delays_ns,33.966
impulse_detector,period_ns,11.322
impulse_detector,power_mw,20.9547
impulse_detector,setup_slack_ns,0.254133
impulse_detector,synth_cells,53672
impulse_detector,timed_endpoints,43898
impulse_detector,wire_length_um,4.83651e+06
impulse_detector_h16,bench_cycles,115972
impulse_detector_h16,bench_erase_latency,10
impulse_detector_h16,bench_power_from_ns,687964
impulse_detector_h16,bench_power_to_ns,883778
impulse_detector_h16,bench_samples_per_cycle,2
impulse_detector_h16,cell_area_um2,1.21183e+06
impulse_detector_h16,core_area_um2,5.19634e+06
impulse_detector_h16,die_area_um2,5.3051e+06
impulse_detector_h16,excepted_endpoints,10
impulse_detector_h16,exceptions,11
impulse_detector_h16,hold_slack_ns,0.065366
impulse_detector_h16,max_delays_ns,33.966
impulse_detector_h16,period_ns,11.322
impulse_detector_h16,power_mw,20.9138
impulse_detector_h16,setup_slack_ns,0.332488
impulse_detector_h16,synth_cells,54567
impulse_detector_h16,timed_endpoints,47490
impulse_detector_h16,wire_length_um,4.99879e+06
