name,figure,value
az_focuser,bench_cycles_per_bin,256
az_focuser,cell_area_um2,886158
az_focuser,core_area_um2,2.47928e+06
az_focuser,die_area_um2,2.55009e+06
az_focuser,excepted_endpoints,15760
az_focuser,exceptions,8
az_focuser,hold_slack_ns,0.061526
az_focuser,max_delays_ns,7.52
az_focuser,period_ns,7.52
az_focuser,power_mw,77.6177
az_focuser,setup_slack_ns,0.615163
az_focuser,synth_cells,36631
az_focuser,timed_endpoints,48278
az_focuser,wire_length_um,2.18944e+06
