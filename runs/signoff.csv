name,figure,value
hatchetfish_jd,bench_field_cycles,23531
hatchetfish_jd,bench_lanes,4
hatchetfish_jd,cell_area_um2,1.87271e+06
hatchetfish_jd,core_area_um2,4.5876e+06
hatchetfish_jd,die_area_um2,4.70742e+06
hatchetfish_jd,die_aspect,3.99978
hatchetfish_jd,excepted_endpoints,21900
hatchetfish_jd,exceptions,19
hatchetfish_jd,field_cycles_over_bound,-469
hatchetfish_jd,field_energy_uj,11.0909
hatchetfish_jd,hold_slack_ns,0.048948
hatchetfish_jd,max_delays_ns,7.3
hatchetfish_jd,period_ns,7.3
hatchetfish_jd,power_mw,64.5658
hatchetfish_jd,setup_slack_ns,0.678772
hatchetfish_jd,synth_cells,94867
hatchetfish_jd,timed_endpoints,79648
hatchetfish_jd,wire_length_um,7.42935e+06
hatchetfish_jd_150,bench_field_cycles,23531
hatchetfish_jd_150,bench_lanes,4
hatchetfish_jd_150,cell_area_um2,1.87271e+06
hatchetfish_jd_150,core_area_um2,4.5876e+06
hatchetfish_jd_150,die_area_um2,4.70742e+06
hatchetfish_jd_150,die_aspect,3.99978
hatchetfish_jd_150,excepted_endpoints,21900
hatchetfish_jd_150,exceptions,19
hatchetfish_jd_150,field_cycles_over_bound,-469
hatchetfish_jd_150,field_energy_uj,11.0775
hatchetfish_jd_150,hold_slack_ns,0.048948
hatchetfish_jd_150,max_delays_ns,6.667
hatchetfish_jd_150,period_ns,6.667
hatchetfish_jd_150,power_mw,70.6111
hatchetfish_jd_150,setup_slack_ns,0.045771
hatchetfish_jd_150,synth_cells,94867
hatchetfish_jd_150,timed_endpoints,79648
hatchetfish_jd_150,wire_length_um,7.42935e+06
hatchetfish_jd_eco3,bench_field_cycles,23531
hatchetfish_jd_eco3,bench_lanes,4
hatchetfish_jd_eco3,cell_area_um2,1.87271e+06
hatchetfish_jd_eco3,core_area_um2,4.5876e+06
hatchetfish_jd_eco3,die_area_um2,4.70742e+06
hatchetfish_jd_eco3,die_aspect,3.99978
hatchetfish_jd_eco3,excepted_endpoints,21906
hatchetfish_jd_eco3,exceptions,19
hatchetfish_jd_eco3,field_cycles_over_bound,-469
hatchetfish_jd_eco3,field_energy_uj,11.093
hatchetfish_jd_eco3,hold_slack_ns,0.048948
hatchetfish_jd_eco3,max_delays_ns,7.3
hatchetfish_jd_eco3,nets_rerouted_count,51
hatchetfish_jd_eco3,period_ns,7.3
hatchetfish_jd_eco3,power_mw,64.5785
hatchetfish_jd_eco3,setup_slack_ns,0.678772
hatchetfish_jd_eco3,synth_cells,94710
hatchetfish_jd_eco3,timed_endpoints,79656
hatchetfish_jd_eco3,wire_length_um,7.43966e+06
hatchetfish_jd_eco3_150,bench_field_cycles,23531
hatchetfish_jd_eco3_150,bench_lanes,4
hatchetfish_jd_eco3_150,cell_area_um2,1.87271e+06
hatchetfish_jd_eco3_150,core_area_um2,4.5876e+06
hatchetfish_jd_eco3_150,die_area_um2,4.70742e+06
hatchetfish_jd_eco3_150,die_aspect,3.99978
hatchetfish_jd_eco3_150,excepted_endpoints,21906
hatchetfish_jd_eco3_150,exceptions,19
hatchetfish_jd_eco3_150,field_cycles_over_bound,-469
hatchetfish_jd_eco3_150,field_energy_uj,11.0796
hatchetfish_jd_eco3_150,hold_slack_ns,0.048948
hatchetfish_jd_eco3_150,max_delays_ns,6.667
hatchetfish_jd_eco3_150,nets_rerouted_count,51
hatchetfish_jd_eco3_150,period_ns,6.667
hatchetfish_jd_eco3_150,power_mw,70.624
hatchetfish_jd_eco3_150,setup_slack_ns,0.045771
hatchetfish_jd_eco3_150,synth_cells,94710
hatchetfish_jd_eco3_150,timed_endpoints,79656
hatchetfish_jd_eco3_150,wire_length_um,7.43966e+06
