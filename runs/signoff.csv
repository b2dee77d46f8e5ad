name,figure,value
natron_tl,bench_dma_read_cycles,17
natron_tl,bench_dma_write_cycles,17
natron_tl,bench_tx_latency_cycles,5
natron_tl,cell_area_um2,15175
natron_tl,core_area_um2,27396.1
natron_tl,die_area_um2,27396.1
natron_tl,excepted_endpoints,1456
natron_tl,exceptions,11
natron_tl,hold_slack_ns,0.010391
natron_tl,max_delays_ns,1
natron_tl,period_ns,1.1764
natron_tl,power_mw,85.374
natron_tl,setup_slack_ns,0.044561
natron_tl,synth_cells,82729
natron_tl,timed_endpoints,84025
natron_tl,wire_length_um,543788
