name,figure,value
trellis_detector,bench_cycles,2279
trellis_detector,bench_engines,3
trellis_detector,bench_gbps,2.438
trellis_detector,cell_area_um2,10332.6
trellis_detector,core_area_um2,41384.9
trellis_detector,die_area_um2,42288
trellis_detector,excepted_endpoints,828
trellis_detector,exceptions,16
trellis_detector,gbps_per_engine,0.812667
trellis_detector,hold_slack_ns,0.00853
trellis_detector,max_delays_ns,16.25
trellis_detector,period_ns,1.25
trellis_detector,power_mw,48.7852
trellis_detector,setup_slack_ns,-0.003098
trellis_detector,synth_cells,55721
trellis_detector,timed_endpoints,58892
trellis_detector,wire_length_um,491736
