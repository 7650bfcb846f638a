name,figure,value
hatchetfish_jd,bench_field_cycles,23531
hatchetfish_jd,bench_lanes,4
hatchetfish_jd,cell_area_um2,1.82221e+06
hatchetfish_jd,core_area_um2,4.5876e+06
hatchetfish_jd,die_area_um2,4.70742e+06
hatchetfish_jd,die_aspect,3.99978
hatchetfish_jd,excepted_endpoints,7594
hatchetfish_jd,exceptions,20
hatchetfish_jd,field_cycles_over_bound,-469
hatchetfish_jd,hold_slack_ns,0.089019
hatchetfish_jd,max_delays_ns,7.3
hatchetfish_jd,period_ns,7.3
hatchetfish_jd,power_mw,63.6792
hatchetfish_jd,setup_slack_ns,0.17095
hatchetfish_jd,synth_cells,93474
hatchetfish_jd,timed_endpoints,65342
hatchetfish_jd,wire_length_um,7.41943e+06
hatchetfish_jd_eco2,bench_field_cycles,23531
hatchetfish_jd_eco2,bench_lanes,4
hatchetfish_jd_eco2,cell_area_um2,1.82221e+06
hatchetfish_jd_eco2,core_area_um2,4.5876e+06
hatchetfish_jd_eco2,die_area_um2,4.70742e+06
hatchetfish_jd_eco2,die_aspect,3.99978
hatchetfish_jd_eco2,excepted_endpoints,7594
hatchetfish_jd_eco2,exceptions,20
hatchetfish_jd_eco2,field_cycles_over_bound,-469
hatchetfish_jd_eco2,hold_slack_ns,0.089018
hatchetfish_jd_eco2,max_delays_ns,7.3
hatchetfish_jd_eco2,period_ns,7.3
hatchetfish_jd_eco2,power_mw,63.6791
hatchetfish_jd_eco2,setup_slack_ns,0.17095
hatchetfish_jd_eco2,synth_cells,93101
hatchetfish_jd_eco2,timed_endpoints,65342
hatchetfish_jd_eco2,wire_length_um,7.4195e+06
