name,figure,value
psfp,bench_cycles,15110
psfp,bench_descriptors_per_kcycle,1000
psfp,bench_latency_max_cycles,10
psfp,cell_area_um2,2.38686e+06
psfp,core_area_um2,5.81514e+06
psfp,die_area_um2,5.94928e+06
psfp,excepted_endpoints,380
psfp,exceptions,16
psfp,hold_slack_ns,0.035902
psfp,max_delays_ns,6.25
psfp,period_ns,6.25
psfp,power_mw,73.1334
psfp,setup_slack_ns,0.156972
psfp,synth_cells,95077
psfp,timed_endpoints,97891
psfp,wire_length_um,1.00961e+07
psfp_revb,bench_cycles,15110
psfp_revb,bench_descriptors_per_kcycle,1000
psfp_revb,bench_latency_max_cycles,10
psfp_revb,cell_area_um2,2.38686e+06
psfp_revb,core_area_um2,5.81514e+06
psfp_revb,die_area_um2,5.94928e+06
psfp_revb,excepted_endpoints,380
psfp_revb,exceptions,16
psfp_revb,hold_slack_ns,0.035974
psfp_revb,max_delays_ns,6.25
psfp_revb,period_ns,6.25
psfp_revb,power_mw,73.1463
psfp_revb,setup_slack_ns,0.152173
psfp_revb,synth_cells,95847
psfp_revb,timed_endpoints,97891
psfp_revb,wire_length_um,1.01023e+07
