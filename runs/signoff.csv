name,figure,value
impulse_detector,bench_cycles,115958
impulse_detector,bench_erase_latency,9
impulse_detector,bench_power_from_ns,687806
impulse_detector,bench_power_to_ns,883620
impulse_detector,bench_samples_per_cycle,2
impulse_detector,cell_area_um2,1.13838e+06
impulse_detector,core_area_um2,3.80601e+06
impulse_detector,die_area_um2,5.02964e+06
impulse_detector,excepted_endpoints,10
impulse_detector,exceptions,11
impulse_detector,hold_slack_ns,0.048458
impulse_detector,max_delays_ns,33.966
impulse_detector,period_ns,11.322
impulse_detector,power_mw,19.9052
impulse_detector,setup_slack_ns,1.31022
impulse_detector,synth_cells,54322
impulse_detector,timed_endpoints,44198
impulse_detector,wire_length_um,4.93086e+06
impulse_detector_h16,bench_cycles,115972
impulse_detector_h16,bench_erase_latency,10
impulse_detector_h16,bench_power_from_ns,687964
impulse_detector_h16,bench_power_to_ns,883778
impulse_detector_h16,bench_samples_per_cycle,2
impulse_detector_h16,cell_area_um2,1.21225e+06
impulse_detector_h16,core_area_um2,5.19634e+06
impulse_detector_h16,die_area_um2,5.3051e+06
impulse_detector_h16,excepted_endpoints,10
impulse_detector_h16,exceptions,11
impulse_detector_h16,hold_slack_ns,0.055615
impulse_detector_h16,max_delays_ns,33.966
impulse_detector_h16,period_ns,11.322
impulse_detector_h16,power_mw,20.0599
impulse_detector_h16,setup_slack_ns,0.761448
impulse_detector_h16,synth_cells,55040
impulse_detector_h16,timed_endpoints,47758
impulse_detector_h16,wire_length_um,5.10445e+06
