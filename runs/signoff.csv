name,figure,value
hatchetfish_jd,bench_field_cycles,23531
hatchetfish_jd,bench_lanes,4
hatchetfish_jd,cell_area_um2,1.84925e+06
hatchetfish_jd,core_area_um2,4.5876e+06
hatchetfish_jd,die_area_um2,4.70742e+06
hatchetfish_jd,die_aspect,3.99978
hatchetfish_jd,excepted_endpoints,21900
hatchetfish_jd,exceptions,19
hatchetfish_jd,field_cycles_over_bound,-469
hatchetfish_jd,hold_slack_ns,0.04962
hatchetfish_jd,max_delays_ns,7.3
hatchetfish_jd,period_ns,7.3
hatchetfish_jd,power_mw,63.2639
hatchetfish_jd,setup_slack_ns,0.22296
hatchetfish_jd,synth_cells,93101
hatchetfish_jd,timed_endpoints,79648
hatchetfish_jd,wire_length_um,7.42117e+06
