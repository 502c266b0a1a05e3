name,figure,value
trellis_detector,bench_cycles,7069
trellis_detector,bench_engines,3
trellis_detector,bench_gbps,2.4
trellis_detector,cell_area_um2,11708.4
trellis_detector,core_area_um2,41366.3
trellis_detector,die_area_um2,42262.9
trellis_detector,excepted_endpoints,836
trellis_detector,exceptions,20
trellis_detector,gbps_per_engine,0.8
trellis_detector,hold_slack_ns,0.007727
trellis_detector,max_delays_ns,16.25
trellis_detector,period_ns,1.25
trellis_detector,power_mw,55.0048
trellis_detector,setup_slack_ns,0.059945
trellis_detector,synth_cells,64834
trellis_detector,timed_endpoints,66516
trellis_detector,wire_length_um,599923
trellis_detector_e4,bench_cycles,5340
trellis_detector_e4,bench_engines,4
trellis_detector_e4,bench_gbps,3.2
trellis_detector_e4,cell_area_um2,15805.1
trellis_detector_e4,core_area_um2,58816.8
trellis_detector_e4,die_area_um2,59888.9
trellis_detector_e4,excepted_endpoints,836
trellis_detector_e4,exceptions,20
trellis_detector_e4,gbps_per_engine,0.8
trellis_detector_e4,hold_slack_ns,0.009512
trellis_detector_e4,max_delays_ns,16.25
trellis_detector_e4,period_ns,1.25
trellis_detector_e4,power_mw,71.2222
trellis_detector_e4,setup_slack_ns,0.043007
trellis_detector_e4,synth_cells,85001
trellis_detector_e4,timed_endpoints,86972
trellis_detector_e4,wire_length_um,880600
