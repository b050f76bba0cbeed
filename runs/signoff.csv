name,figure,value
az_focuser,bench_cycles_per_bin,256
az_focuser,cell_area_um2,889677
az_focuser,core_area_um2,2.47928e+06
az_focuser,die_area_um2,2.55009e+06
az_focuser,excepted_endpoints,17032
az_focuser,exceptions,8
az_focuser,hold_slack_ns,0.026825
az_focuser,max_delays_ns,6.67
az_focuser,multicycles,1
az_focuser,period_ns,6.67
az_focuser,power_mw,79.6234
az_focuser,setup_slack_ns,0.344528
az_focuser,synth_cells,37788
az_focuser,timed_endpoints,58235
az_focuser,wire_length_um,2.49306e+06
az_focuser_eco1,bench_cycles_per_bin,256
az_focuser_eco1,cell_area_um2,910934
az_focuser_eco1,core_area_um2,2.47928e+06
az_focuser_eco1,die_area_um2,2.55009e+06
az_focuser_eco1,excepted_endpoints,17030
az_focuser_eco1,exceptions,8
az_focuser_eco1,hold_slack_ns,0.049119
az_focuser_eco1,max_delays_ns,7.52
az_focuser_eco1,multicycles,1
az_focuser_eco1,period_ns,7.52
az_focuser_eco1,power_mw,76.5841
az_focuser_eco1,setup_slack_ns,0.598319
az_focuser_eco1,synth_cells,37389
az_focuser_eco1,timed_endpoints,58121
az_focuser_eco1,wire_length_um,2.30353e+06
