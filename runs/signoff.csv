name,figure,value
devonport_aud,bench_frame_latency_cycles,458
devonport_aud,bench_idle_end_ns,45340
devonport_aud,bench_idle_start_ns,18671
devonport_aud,bench_workload_end_ns,686088
devonport_aud,bench_workload_start_ns,18738
devonport_aud,cell_area_um2,12916.1
devonport_aud,core_area_um2,34674.6
devonport_aud,die_area_um2,36316.7
devonport_aud,excepted_endpoints,2944
devonport_aud,exceptions,12
devonport_aud,hold_slack_ns,0.00532
devonport_aud,max_delays_ns,15.889
devonport_aud,period_ns,0.889
devonport_aud,power_mw,22.5724
devonport_aud,setup_slack_ns,0.002771
devonport_aud,synth_cells,66662
devonport_aud,timed_endpoints,63302
devonport_aud,wire_length_um,1.20985e+06
