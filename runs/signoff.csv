name,figure,value
psfp,bench_cycles,15110
psfp,bench_descriptors_per_kcycle,1000
psfp,bench_latency_max_cycles,10
psfp,cell_area_um2,2.30719e+06
psfp,core_area_um2,5.81514e+06
psfp,die_area_um2,5.94928e+06
psfp,excepted_endpoints,380
psfp,exceptions,16
psfp,hold_slack_ns,0.075777
psfp,max_delays_ns,6.25
psfp,period_ns,6.25
psfp,power_mw,64.1211
psfp,setup_slack_ns,0.109399
psfp,synth_cells,94305
psfp,timed_endpoints,97783
psfp,wire_length_um,9.10744e+06
psfp_2to1,bench_cycles,15110
psfp_2to1,bench_descriptors_per_kcycle,1000
psfp_2to1,bench_latency_max_cycles,10
psfp_2to1,cell_area_um2,2.32698e+06
psfp_2to1,core_area_um2,5.81398e+06
psfp_2to1,die_area_um2,5.92616e+06
psfp_2to1,excepted_endpoints,380
psfp_2to1,exceptions,16
psfp_2to1,hold_slack_ns,0.05996
psfp_2to1,max_delays_ns,6.25
psfp_2to1,period_ns,6.25
psfp_2to1,power_mw,63.7811
psfp_2to1,setup_slack_ns,0.168972
psfp_2to1,synth_cells,94305
psfp_2to1,timed_endpoints,97783
psfp_2to1,wire_length_um,1.01532e+07
psfp_revb,bench_cycles,15110
psfp_revb,bench_descriptors_per_kcycle,1000
psfp_revb,bench_latency_max_cycles,10
psfp_revb,cell_area_um2,2.30719e+06
psfp_revb,core_area_um2,5.81514e+06
psfp_revb,die_area_um2,5.94928e+06
psfp_revb,excepted_endpoints,380
psfp_revb,exceptions,16
psfp_revb,hold_slack_ns,0.075777
psfp_revb,max_delays_ns,6.25
psfp_revb,period_ns,6.25
psfp_revb,power_mw,64.1361
psfp_revb,setup_slack_ns,0.109432
psfp_revb,synth_cells,94041
psfp_revb,timed_endpoints,97783
psfp_revb,wire_length_um,9.11492e+06
