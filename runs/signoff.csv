name,figure,value
rmsc,bench_cycles,18899
rmsc,bench_pixels_per_cycle,1.9977
rmsc,cell_area_um2,7537.5
rmsc,core_area_um2,30448.2
rmsc,die_area_um2,33774.1
rmsc,excepted_endpoints,1344
rmsc,exceptions,18
rmsc,hold_slack_ns,0.008766
rmsc,max_delays_ns,15.943
rmsc,period_ns,0.943
rmsc,power_mw,75.3909
rmsc,setup_slack_ns,0.057094
rmsc,synth_cells,35237
rmsc,timed_endpoints,49620
rmsc,wire_length_um,343001
rmsc_final,bench_cycles,18894
rmsc_final,bench_pixels_per_cycle,1.9977
rmsc_final,cell_area_um2,8384.96
rmsc_final,core_area_um2,30448.2
rmsc_final,die_area_um2,33774.1
rmsc_final,excepted_endpoints,1380
rmsc_final,exceptions,18
rmsc_final,hold_slack_ns,0.005382
rmsc_final,max_delays_ns,15.943
rmsc_final,period_ns,0.943
rmsc_final,power_mw,77.008
rmsc_final,setup_slack_ns,0.070869
rmsc_final,synth_cells,39945
rmsc_final,timed_endpoints,56390
rmsc_final,wire_length_um,359692
rmsc_final_m1,bench_cycles,18894
rmsc_final_m1,bench_pixels_per_cycle,1.9977
rmsc_final_m1,cell_area_um2,8384.96
rmsc_final_m1,core_area_um2,30448.2
rmsc_final_m1,die_area_um2,33774.1
rmsc_final_m1,excepted_endpoints,1384
rmsc_final_m1,exceptions,18
rmsc_final_m1,hold_slack_ns,0.005058
rmsc_final_m1,max_delays_ns,15.943
rmsc_final_m1,period_ns,0.943
rmsc_final_m1,power_mw,77.0092
rmsc_final_m1,setup_slack_ns,0.07087
rmsc_final_m1,synth_cells,40045
rmsc_final_m1,timed_endpoints,56400
rmsc_final_m1,wire_length_um,360565
rmsc_lp,bench_cycles,18894
rmsc_lp,bench_pixels_per_cycle,1.9977
rmsc_lp,cell_area_um2,7962.21
rmsc_lp,core_area_um2,30448.2
rmsc_lp,die_area_um2,33774.1
rmsc_lp,excepted_endpoints,1384
rmsc_lp,exceptions,18
rmsc_lp,hold_slack_ns,0.009264
rmsc_lp,max_delays_ns,15.943
rmsc_lp,period_ns,0.943
rmsc_lp,power_mw,52.8201
rmsc_lp,setup_slack_ns,0.082531
rmsc_lp,synth_cells,39922
rmsc_lp,timed_endpoints,53932
rmsc_lp,wire_length_um,346362
