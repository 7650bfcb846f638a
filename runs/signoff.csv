name,figure,value
hatchetfish_jd,bench_field_cycles,23531
hatchetfish_jd,bench_lanes,4
hatchetfish_jd,cell_area_um2,1.91617e+06
hatchetfish_jd,core_area_um2,4.5876e+06
hatchetfish_jd,die_area_um2,4.70742e+06
hatchetfish_jd,die_aspect,3.99978
hatchetfish_jd,excepted_endpoints,7466
hatchetfish_jd,exceptions,20
hatchetfish_jd,field_cycles_over_bound,-469
hatchetfish_jd,hold_slack_ns,0.029666
hatchetfish_jd,max_delays_ns,7.3
hatchetfish_jd,period_ns,7.3
hatchetfish_jd,power_mw,105.994
hatchetfish_jd,setup_slack_ns,0.05512
hatchetfish_jd,synth_cells,110069
hatchetfish_jd,timed_endpoints,64594
hatchetfish_jd,wire_length_um,8.1561e+06
hatchetfish_jd_eco1,bench_field_cycles,23531
hatchetfish_jd_eco1,bench_lanes,4
hatchetfish_jd_eco1,cell_area_um2,1.92291e+06
hatchetfish_jd_eco1,core_area_um2,4.5876e+06
hatchetfish_jd_eco1,die_area_um2,4.70742e+06
hatchetfish_jd_eco1,die_aspect,3.99978
hatchetfish_jd_eco1,excepted_endpoints,7594
hatchetfish_jd_eco1,exceptions,20
hatchetfish_jd_eco1,field_cycles_change,0
hatchetfish_jd_eco1,field_cycles_over_bound,-469
hatchetfish_jd_eco1,hold_slack_ns,0.029666
hatchetfish_jd_eco1,max_delays_ns,7.3
hatchetfish_jd_eco1,period_ns,7.3
hatchetfish_jd_eco1,power_mw,106.381
hatchetfish_jd_eco1,setup_slack_ns,0.054178
hatchetfish_jd_eco1,synth_cells,110605
hatchetfish_jd_eco1,timed_endpoints,64914
hatchetfish_jd_eco1,wire_length_um,8.21229e+06
