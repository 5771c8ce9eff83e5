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
