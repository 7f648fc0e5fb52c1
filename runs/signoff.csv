name,figure,value
hpb_part,bench_events_per_cycle,1.9393
hpb_part,cell_area_um2,271206
hpb_part,core_area_um2,1.21714e+06
hpb_part,die_area_um2,1.2454e+06
hpb_part,excepted_endpoints,0
hpb_part,exceptions,4
hpb_part,hold_slack_ns,0.033341
hpb_part,period_ns,8.47
hpb_part,power_mw,15.3725
hpb_part,setup_slack_ns,0.467157
hpb_part,synth_cells,14413
hpb_part,timed_endpoints,7814
hpb_part,wire_length_um,982710
hpb_part_125,bench_events_per_cycle,1.9393
hpb_part_125,cell_area_um2,271206
hpb_part_125,core_area_um2,1.21714e+06
hpb_part_125,die_area_um2,1.2454e+06
hpb_part_125,excepted_endpoints,0
hpb_part_125,exceptions,4
hpb_part_125,hold_slack_ns,0.033341
hpb_part_125,period_ns,8
hpb_part_125,power_mw,16.2716
hpb_part_125,setup_slack_ns,0.239741
hpb_part_125,synth_cells,14413
hpb_part_125,timed_endpoints,7814
hpb_part_125,wire_length_um,982710
hpb_top,bench_events_per_cycle,1.9393
hpb_top,cell_area_um2,478711
hpb_top,core_area_um2,6.44474e+06
hpb_top,die_area_um2,6.44624e+06
hpb_top,excepted_endpoints,1864
hpb_top,exceptions,10
hpb_top,hold_slack_ns,0.04947
hpb_top,max_delays_ns,8.47
hpb_top,period_ns,8.47
hpb_top,power_mw,109.578
hpb_top,setup_slack_ns,0.86911
hpb_top,synth_cells,23076
hpb_top,timed_endpoints,19513
hpb_top,wire_length_um,1.70308e+06
hpb_top_125,bench_events_per_cycle,1.9393
hpb_top_125,cell_area_um2,478711
hpb_top_125,core_area_um2,6.44474e+06
hpb_top_125,die_area_um2,6.44624e+06
hpb_top_125,excepted_endpoints,1864
hpb_top_125,exceptions,10
hpb_top_125,hold_slack_ns,0.04947
hpb_top_125,max_delays_ns,8
hpb_top_125,period_ns,8
hpb_top_125,power_mw,115.928
hpb_top_125,setup_slack_ns,0.39911
hpb_top_125,synth_cells,23076
hpb_top_125,timed_endpoints,19513
hpb_top_125,wire_length_um,1.70308e+06
