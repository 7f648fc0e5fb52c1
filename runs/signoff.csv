name,figure,value
hpb_part,bench_events_per_cycle,1.9393
hpb_part,cell_area_um2,271287
hpb_part,core_area_um2,1.21714e+06
hpb_part,die_area_um2,1.2454e+06
hpb_part,excepted_endpoints,0
hpb_part,exceptions,4
hpb_part,hold_slack_ns,0.074505
hpb_part,period_ns,8.47
hpb_part,power_mw,15.9207
hpb_part,setup_slack_ns,0.016996
hpb_part,synth_cells,14604
hpb_part,timed_endpoints,7802
hpb_part,wire_length_um,1.01062e+06
hpb_top,bench_events_per_cycle,1.9393
hpb_top,cell_area_um2,474291
hpb_top,core_area_um2,6.44474e+06
hpb_top,die_area_um2,6.44624e+06
hpb_top,excepted_endpoints,1844
hpb_top,exceptions,10
hpb_top,hold_slack_ns,0.052938
hpb_top,max_delays_ns,8.47
hpb_top,period_ns,8.47
hpb_top,power_mw,111.624
hpb_top,setup_slack_ns,0.091164
hpb_top,synth_cells,22140
hpb_top,timed_endpoints,19444
hpb_top,wire_length_um,1.69434e+06
