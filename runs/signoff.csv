name,figure,value
bzf,bench_pri_cycles,2005
bzf,bench_steady_from_ns,511352
bzf,bench_steady_to_ns,687930
bzf,cell_area_um2,65875.4
bzf,core_area_um2,4.42594e+06
bzf,die_area_um2,4.53514e+06
bzf,excepted_endpoints,16
bzf,exceptions,11
bzf,hold_slack_ns,0.072599
bzf,max_delays_ns,26.0868
bzf,period_ns,8.6956
bzf,power_mw,33.3434
bzf,setup_slack_ns,0.270222
bzf,synth_cells,1958
bzf,timed_endpoints,4683
bzf,wire_length_um,225536
bzf_antenna,bench_pri_cycles,2005
bzf_antenna,bench_steady_from_ns,511352
bzf_antenna,bench_steady_to_ns,687930
bzf_antenna,cell_area_um2,65875.4
bzf_antenna,core_area_um2,4.42594e+06
bzf_antenna,die_area_um2,4.53514e+06
bzf_antenna,excepted_endpoints,16
bzf_antenna,exceptions,11
bzf_antenna,hold_slack_ns,0.072599
bzf_antenna,max_delays_ns,26.0868
bzf_antenna,period_ns,8.6956
bzf_antenna,power_mw,33.8437
bzf_antenna,setup_slack_ns,0.270222
bzf_antenna,synth_cells,1958
bzf_antenna,timed_endpoints,4683
bzf_antenna,wire_length_um,225536
bzf_arming,bench_pri_cycles,2005
bzf_arming,bench_steady_from_ns,511352
bzf_arming,bench_steady_to_ns,687930
bzf_arming,cell_area_um2,66194.8
bzf_arming,core_area_um2,4.42594e+06
bzf_arming,die_area_um2,4.53514e+06
bzf_arming,excepted_endpoints,16
bzf_arming,exceptions,11
bzf_arming,hold_slack_ns,0.070002
bzf_arming,max_delays_ns,26.0868
bzf_arming,period_ns,8.6956
bzf_arming,power_mw,33.9131
bzf_arming,setup_slack_ns,0.223593
bzf_arming,synth_cells,1962
bzf_arming,timed_endpoints,4683
bzf_arming,wire_length_um,225720
bzf_eco,bench_pri_cycles,2005
bzf_eco,bench_steady_from_ns,511352
bzf_eco,bench_steady_to_ns,687930
bzf_eco,cell_area_um2,65875.4
bzf_eco,core_area_um2,4.42594e+06
bzf_eco,die_area_um2,4.53514e+06
bzf_eco,excepted_endpoints,16
bzf_eco,exceptions,11
bzf_eco,hold_slack_ns,0.072599
bzf_eco,max_delays_ns,26.0868
bzf_eco,period_ns,8.6956
bzf_eco,power_mw,33.8426
bzf_eco,setup_slack_ns,0.270222
bzf_eco,synth_cells,1958
bzf_eco,timed_endpoints,4683
bzf_eco,wire_length_um,225536
bzf_pri,bench_pri_cycles,2005
bzf_pri,bench_steady_from_ns,511352
bzf_pri,bench_steady_to_ns,687930
bzf_pri,cell_area_um2,66194.8
bzf_pri,core_area_um2,4.42594e+06
bzf_pri,die_area_um2,4.53514e+06
bzf_pri,excepted_endpoints,16
bzf_pri,exceptions,11
bzf_pri,hold_slack_ns,0.070002
bzf_pri,max_delays_ns,26.0868
bzf_pri,period_ns,8.6956
bzf_pri,power_mw,33.9136
bzf_pri,setup_slack_ns,0.420138
bzf_pri,synth_cells,1962
bzf_pri,timed_endpoints,4683
bzf_pri,wire_length_um,225868
bzf_sw,bench_pri_cycles,2005
bzf_sw,bench_steady_from_ns,511352
bzf_sw,bench_steady_to_ns,687930
bzf_sw,cell_area_um2,687993
bzf_sw,core_area_um2,3.66001e+06
bzf_sw,die_area_um2,3.66001e+06
bzf_sw,excepted_endpoints,0
bzf_sw,exceptions,2
bzf_sw,hold_slack_ns,0.020755
bzf_sw,period_ns,8.6956
bzf_sw,power_mw,27.9805
bzf_sw,setup_slack_ns,0.051782
bzf_sw,synth_cells,79790
bzf_sw,timed_endpoints,17758
bzf_sw,wire_length_um,2.57069e+06
bzf_sw_antenna,bench_pri_cycles,2005
bzf_sw_antenna,bench_steady_from_ns,511352
bzf_sw_antenna,bench_steady_to_ns,687930
bzf_sw_antenna,cell_area_um2,689677
bzf_sw_antenna,core_area_um2,3.66001e+06
bzf_sw_antenna,die_area_um2,3.66001e+06
bzf_sw_antenna,excepted_endpoints,0
bzf_sw_antenna,exceptions,2
bzf_sw_antenna,hold_slack_ns,0.090756
bzf_sw_antenna,period_ns,8.6956
bzf_sw_antenna,power_mw,27.9901
bzf_sw_antenna,setup_slack_ns,0.353289
bzf_sw_antenna,synth_cells,79790
bzf_sw_antenna,timed_endpoints,17758
bzf_sw_antenna,wire_length_um,2.57309e+06
bzf_sw_eco,bench_pri_cycles,2005
bzf_sw_eco,bench_steady_from_ns,511352
bzf_sw_eco,bench_steady_to_ns,687930
bzf_sw_eco,cell_area_um2,689677
bzf_sw_eco,core_area_um2,3.66001e+06
bzf_sw_eco,die_area_um2,3.66001e+06
bzf_sw_eco,excepted_endpoints,0
bzf_sw_eco,exceptions,2
bzf_sw_eco,hold_slack_ns,0.090756
bzf_sw_eco,period_ns,8.6956
bzf_sw_eco,power_mw,27.9891
bzf_sw_eco,setup_slack_ns,0.353289
bzf_sw_eco,synth_cells,79790
bzf_sw_eco,timed_endpoints,17758
bzf_sw_eco,wire_length_um,2.57309e+06
