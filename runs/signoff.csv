name,figure,value
duc_lane,bench_dac_samples_per_cycle,4
duc_lane,cell_area_um2,388234
duc_lane,core_area_um2,746299
duc_lane,die_area_um2,767266
duc_lane,excepted_endpoints,816
duc_lane,exceptions,16
duc_lane,hold_slack_ns,0.050826
duc_lane,max_delays_ns,58.68
duc_lane,period_ns,8.68
duc_lane,power_mw,22.7005
duc_lane,setup_slack_ns,0.416332
duc_lane,synth_cells,28616
duc_lane,timed_endpoints,12896
duc_lane,wire_length_um,833581
moira_duc,bench_dac_samples_per_cycle,4
moira_duc,cell_area_um2,610068
moira_duc,core_area_um2,8.45873e+06
moira_duc,die_area_um2,8.55119e+06
moira_duc,excepted_endpoints,2496
moira_duc,exceptions,24
moira_duc,hold_slack_ns,0.144889
moira_duc,max_delays_ns,58.68
moira_duc,period_ns,8.68
moira_duc,power_mw,131.97
moira_duc,setup_slack_ns,0.348437
moira_duc,synth_cells,19779
moira_duc,timed_endpoints,19009
moira_duc,wire_length_um,4.63188e+06
