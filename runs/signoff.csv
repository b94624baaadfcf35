name,figure,value
impulse_detector,bench_cycles,115958
impulse_detector,bench_erase_latency,9
impulse_detector,bench_power_from_ns,687806
impulse_detector,bench_power_to_ns,883620
impulse_detector,bench_samples_per_cycle,2
impulse_detector,cell_area_um2,1.14686e+06
impulse_detector,core_area_um2,5.19634e+06
impulse_detector,die_area_um2,5.3051e+06
impulse_detector,excepted_endpoints,10
impulse_detector,exceptions,11
impulse_detector,hold_slack_ns,0.059439
impulse_detector,max_delays_ns,33.966
impulse_detector,period_ns,11.322
impulse_detector,power_mw,23.2974
impulse_detector,setup_slack_ns,0.0784
impulse_detector,synth_cells,52726
impulse_detector,timed_endpoints,43790
impulse_detector,wire_length_um,4.77679e+06
impulse_detector_eco,bench_cycles,115958
impulse_detector_eco,bench_erase_latency,9
impulse_detector_eco,bench_power_from_ns,687806
impulse_detector_eco,bench_power_to_ns,883620
impulse_detector_eco,bench_samples_per_cycle,2
impulse_detector_eco,cell_area_um2,1.14686e+06
impulse_detector_eco,core_area_um2,5.19634e+06
impulse_detector_eco,die_area_um2,5.3051e+06
impulse_detector_eco,excepted_endpoints,10
impulse_detector_eco,exceptions,11
impulse_detector_eco,hold_slack_ns,0.059439
impulse_detector_eco,max_delays_ns,33.966
impulse_detector_eco,period_ns,11.322
impulse_detector_eco,power_mw,23.2991
impulse_detector_eco,setup_slack_ns,0.079724
impulse_detector_eco,synth_cells,52750
impulse_detector_eco,timed_endpoints,43802
impulse_detector_eco,wire_length_um,4.78689e+06
