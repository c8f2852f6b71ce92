name,figure,value
bergamot_sdhc,bench_grant_latency_clocks,6
bergamot_sdhc,bench_slot_mbps,312.01
bergamot_sdhc,cell_area_um2,7900.46
bergamot_sdhc,core_area_um2,24830.1
bergamot_sdhc,die_area_um2,25597
bergamot_sdhc,excepted_endpoints,1140
bergamot_sdhc,exceptions,30
bergamot_sdhc,hold_slack_ns,0.010334
bergamot_sdhc,max_delays_ns,0.938
bergamot_sdhc,period_ns,0.938
bergamot_sdhc,power_mw,73.5552
bergamot_sdhc,setup_slack_ns,0.04729
bergamot_sdhc,synth_cells,41009
bergamot_sdhc,timed_endpoints,72957
bergamot_sdhc,wire_length_um,427795
