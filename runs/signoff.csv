name,figure,value
impulse_detector,bench_cycles,115958
impulse_detector,bench_erase_latency,9
impulse_detector,bench_power_from_ns,687806
impulse_detector,bench_power_to_ns,883620
impulse_detector,bench_samples_per_cycle,2
impulse_detector,cell_area_um2,1.18237e+06
impulse_detector,core_area_um2,5.19634e+06
impulse_detector,die_area_um2,5.3051e+06
impulse_detector,excepted_endpoints,10
impulse_detector,exceptions,11
impulse_detector,hold_slack_ns,0.0685
impulse_detector,max_delays_ns,33.966
impulse_detector,period_ns,11.322
impulse_detector,power_mw,20.3835
impulse_detector,setup_slack_ns,0.105698
impulse_detector,synth_cells,56430
impulse_detector,timed_endpoints,45168
impulse_detector,wire_length_um,5.2108e+06
impulse_detector_h16,bench_cycles,115972
impulse_detector_h16,bench_erase_latency,10
impulse_detector_h16,bench_power_from_ns,687964
impulse_detector_h16,bench_power_to_ns,883778
impulse_detector_h16,bench_samples_per_cycle,2
impulse_detector_h16,cell_area_um2,1.25498e+06
impulse_detector_h16,core_area_um2,5.19634e+06
impulse_detector_h16,die_area_um2,5.3051e+06
impulse_detector_h16,excepted_endpoints,10
impulse_detector_h16,exceptions,11
impulse_detector_h16,hold_slack_ns,0.059884
impulse_detector_h16,max_delays_ns,33.966
impulse_detector_h16,period_ns,11.322
impulse_detector_h16,power_mw,20.3927
impulse_detector_h16,setup_slack_ns,0.75366
impulse_detector_h16,synth_cells,57592
impulse_detector_h16,timed_endpoints,48752
impulse_detector_h16,wire_length_um,5.2472e+06
