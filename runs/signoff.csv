name,figure,value
wfq,bench_cycles,12484
wfq,bench_egress_mmsg_s,425.17
wfq,bench_latency_edges,8
wfq,cell_area_um2,8460.61
wfq,core_area_um2,24261.7
wfq,die_area_um2,24953.2
wfq,excepted_endpoints,2690
wfq,exceptions,7
wfq,hold_slack_ns,0.00429
wfq,max_delays_ns,11.176
wfq,period_ns,1.176
wfq,power_mw,79.1908
wfq,setup_slack_ns,0.0057
wfq,synth_cells,50236
wfq,timed_endpoints,41896
wfq,wire_length_um,457703
