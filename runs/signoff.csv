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
bergamot_sdhc-rate_eco,bench_grant_latency_clocks,6
bergamot_sdhc-rate_eco,bench_slot_mbps,312.01
bergamot_sdhc-rate_eco,cell_area_um2,7911.4
bergamot_sdhc-rate_eco,core_area_um2,24830.1
bergamot_sdhc-rate_eco,die_area_um2,25597
bergamot_sdhc-rate_eco,excepted_endpoints,1140
bergamot_sdhc-rate_eco,exceptions,30
bergamot_sdhc-rate_eco,hold_slack_ns,0.009458
bergamot_sdhc-rate_eco,max_delays_ns,0.938
bergamot_sdhc-rate_eco,period_ns,0.938
bergamot_sdhc-rate_eco,power_mw,73.5802
bergamot_sdhc-rate_eco,setup_slack_ns,0.047333
bergamot_sdhc-rate_eco,synth_cells,41550
bergamot_sdhc-rate_eco,timed_endpoints,73041
bergamot_sdhc-rate_eco,wire_length_um,428746
