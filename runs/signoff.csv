name,figure,value
hatchetfish_jd,bench_field_cycles,27867
hatchetfish_jd,bench_lanes,4
hatchetfish_jd,cell_area_um2,1.74524e+06
hatchetfish_jd,core_area_um2,4.20768e+06
hatchetfish_jd,die_area_um2,4.32249e+06
hatchetfish_jd,excepted_endpoints,7456
hatchetfish_jd,exceptions,20
hatchetfish_jd,field_cycles_over_bound,3867
hatchetfish_jd,hold_slack_ns,0.061042
hatchetfish_jd,max_delays_ns,7.3
hatchetfish_jd,period_ns,7.3
hatchetfish_jd,power_mw,94.8523
hatchetfish_jd,setup_slack_ns,0.692876
hatchetfish_jd,synth_cells,89587
hatchetfish_jd,timed_endpoints,61332
hatchetfish_jd,wire_length_um,6.56164e+06
