name,figure,value
cxlsa,bench_ack_latency_cycles,6
cxlsa,bench_emu_beats_per_kcycle,1000
cxlsa,bench_link_flits_per_kcycle,1000
cxlsa,cell_area_um2,10860.5
cxlsa,core_area_um2,60844.1
cxlsa,die_area_um2,61980.2
cxlsa,excepted_endpoints,7260
cxlsa,exceptions,38
cxlsa,hold_slack_ns,0.001008
cxlsa,max_delays_ns,23.6
cxlsa,period_ns,1
cxlsa,power_mw,86.3663
cxlsa,setup_slack_ns,0.037633
cxlsa,synth_cells,47186
cxlsa,timed_endpoints,149785
cxlsa,wire_length_um,669383
cxlsa_eco,bench_ack_latency_cycles,6
cxlsa_eco,bench_emu_beats_per_kcycle,1000
cxlsa_eco,bench_link_flits_per_kcycle,1000
cxlsa_eco,cell_area_um2,10860.6
cxlsa_eco,core_area_um2,60844.1
cxlsa_eco,die_area_um2,61980.2
cxlsa_eco,excepted_endpoints,7260
cxlsa_eco,exceptions,38
cxlsa_eco,hold_slack_ns,0.000276
cxlsa_eco,max_delays_ns,23.6
cxlsa_eco,period_ns,1
cxlsa_eco,power_mw,86.3668
cxlsa_eco,setup_slack_ns,0.037625
cxlsa_eco,synth_cells,47734
cxlsa_eco,timed_endpoints,149785
cxlsa_eco,wire_length_um,669385
cxlsa_link,bench_ack_latency_cycles,6
cxlsa_link,bench_emu_beats_per_kcycle,1000
cxlsa_link,bench_link_flits_per_kcycle,1000
cxlsa_link,cell_area_um2,10925.9
cxlsa_link,core_area_um2,60844.1
cxlsa_link,die_area_um2,61980.2
cxlsa_link,excepted_endpoints,7276
cxlsa_link,exceptions,38
cxlsa_link,hold_slack_ns,0.002755
cxlsa_link,max_delays_ns,23.6
cxlsa_link,period_ns,1
cxlsa_link,power_mw,86.4987
cxlsa_link,setup_slack_ns,0.039665
cxlsa_link,synth_cells,46739
cxlsa_link,timed_endpoints,149855
cxlsa_link,wire_length_um,686376
cxlsa_match,bench_ack_latency_cycles,6
cxlsa_match,bench_emu_beats_per_kcycle,1000
cxlsa_match,bench_link_flits_per_kcycle,1000
cxlsa_match,cell_area_um2,10860.9
cxlsa_match,core_area_um2,60844.1
cxlsa_match,die_area_um2,61980.2
cxlsa_match,excepted_endpoints,7260
cxlsa_match,exceptions,38
cxlsa_match,hold_slack_ns,0.002067
cxlsa_match,max_delays_ns,23.6
cxlsa_match,period_ns,1
cxlsa_match,power_mw,86.3623
cxlsa_match,setup_slack_ns,0.037511
cxlsa_match,synth_cells,47734
cxlsa_match,timed_endpoints,149785
cxlsa_match,wire_length_um,669390
cxlsa_notch,bench_ack_latency_cycles,6
cxlsa_notch,bench_emu_beats_per_kcycle,1000
cxlsa_notch,bench_link_flits_per_kcycle,1000
cxlsa_notch,cell_area_um2,10862.2
cxlsa_notch,core_area_um2,60844.1
cxlsa_notch,die_area_um2,61980.2
cxlsa_notch,excepted_endpoints,7260
cxlsa_notch,exceptions,38
cxlsa_notch,hold_slack_ns,0.002642
cxlsa_notch,max_delays_ns,23.6
cxlsa_notch,period_ns,1
cxlsa_notch,power_mw,86.3623
cxlsa_notch,setup_slack_ns,0.037505
cxlsa_notch,synth_cells,47734
cxlsa_notch,timed_endpoints,149785
cxlsa_notch,wire_length_um,669402
cxlsa_regs,bench_ack_latency_cycles,6
cxlsa_regs,bench_emu_beats_per_kcycle,1000
cxlsa_regs,bench_link_flits_per_kcycle,1000
cxlsa_regs,cell_area_um2,10929.5
cxlsa_regs,core_area_um2,60844.1
cxlsa_regs,die_area_um2,61980.2
cxlsa_regs,excepted_endpoints,7292
cxlsa_regs,exceptions,38
cxlsa_regs,hold_slack_ns,0.002885
cxlsa_regs,max_delays_ns,23.6
cxlsa_regs,period_ns,1
cxlsa_regs,power_mw,86.4992
cxlsa_regs,setup_slack_ns,0.039665
cxlsa_regs,synth_cells,46755
cxlsa_regs,timed_endpoints,149867
cxlsa_regs,wire_length_um,686760
