name,figure,value
bergamot_sdhc,bench_grant_latency_clocks,6
bergamot_sdhc,bench_slot_mbps,312.01
bergamot_sdhc,cell_area_um2,7861.68
bergamot_sdhc,core_area_um2,24830.1
bergamot_sdhc,die_area_um2,25597
bergamot_sdhc,excepted_endpoints,1140
bergamot_sdhc,exceptions,30
bergamot_sdhc,hold_slack_ns,0.010339
bergamot_sdhc,max_delays_ns,0.938
bergamot_sdhc,period_ns,0.938
bergamot_sdhc,power_mw,73.499
bergamot_sdhc,setup_slack_ns,0.048721
bergamot_sdhc,synth_cells,41009
bergamot_sdhc,timed_endpoints,72165
bergamot_sdhc,wire_length_um,427180
