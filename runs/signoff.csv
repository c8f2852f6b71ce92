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
bergamot_sdhc-1_6,bench_grant_latency_clocks,6
bergamot_sdhc-1_6,bench_slot_mbps,312.01
bergamot_sdhc-1_6,cell_area_um2,7907
bergamot_sdhc-1_6,core_area_um2,24830.1
bergamot_sdhc-1_6,die_area_um2,25597
bergamot_sdhc-1_6,excepted_endpoints,1200
bergamot_sdhc-1_6,exceptions,36
bergamot_sdhc-1_6,hold_slack_ns,0.005814
bergamot_sdhc-1_6,max_delays_ns,0.938
bergamot_sdhc-1_6,period_ns,0.938
bergamot_sdhc-1_6,power_mw,73.4138
bergamot_sdhc-1_6,setup_slack_ns,0.034054
bergamot_sdhc-1_6,synth_cells,42045
bergamot_sdhc-1_6,timed_endpoints,73108
bergamot_sdhc-1_6,wire_length_um,415797
bergamot_sdhc-eco_1_2,bench_grant_latency_clocks,6
bergamot_sdhc-eco_1_2,bench_slot_mbps,312.01
bergamot_sdhc-eco_1_2,cell_area_um2,7920.26
bergamot_sdhc-eco_1_2,core_area_um2,24830.1
bergamot_sdhc-eco_1_2,die_area_um2,25597
bergamot_sdhc-eco_1_2,excepted_endpoints,1164
bergamot_sdhc-eco_1_2,exceptions,32
bergamot_sdhc-eco_1_2,hold_slack_ns,0.008716
bergamot_sdhc-eco_1_2,max_delays_ns,0.938
bergamot_sdhc-eco_1_2,period_ns,0.938
bergamot_sdhc-eco_1_2,power_mw,73.5996
bergamot_sdhc-eco_1_2,setup_slack_ns,0.046899
bergamot_sdhc-eco_1_2,synth_cells,41987
bergamot_sdhc-eco_1_2,timed_endpoints,73088
bergamot_sdhc-eco_1_2,wire_length_um,430905
bergamot_sdhc-eco_1_5,bench_grant_latency_clocks,6
bergamot_sdhc-eco_1_5,bench_slot_mbps,312.01
bergamot_sdhc-eco_1_5,cell_area_um2,7974.34
bergamot_sdhc-eco_1_5,core_area_um2,24830.1
bergamot_sdhc-eco_1_5,die_area_um2,25597
bergamot_sdhc-eco_1_5,excepted_endpoints,1196
bergamot_sdhc-eco_1_5,exceptions,36
bergamot_sdhc-eco_1_5,hold_slack_ns,0.008716
bergamot_sdhc-eco_1_5,max_delays_ns,0.938
bergamot_sdhc-eco_1_5,period_ns,0.938
bergamot_sdhc-eco_1_5,power_mw,73.604
bergamot_sdhc-eco_1_5,setup_slack_ns,0.046682
bergamot_sdhc-eco_1_5,synth_cells,41140
bergamot_sdhc-eco_1_5,timed_endpoints,73096
bergamot_sdhc-eco_1_5,wire_length_um,431385
bergamot_sdhc-fast,bench_grant_latency_clocks,6
bergamot_sdhc-fast,bench_slot_mbps,312.01
bergamot_sdhc-fast,cell_area_um2,7965
bergamot_sdhc-fast,core_area_um2,24830.1
bergamot_sdhc-fast,die_area_um2,25597
bergamot_sdhc-fast,excepted_endpoints,1164
bergamot_sdhc-fast,exceptions,32
bergamot_sdhc-fast,hold_slack_ns,0.009854
bergamot_sdhc-fast,max_delays_ns,0.833
bergamot_sdhc-fast,period_ns,0.833
bergamot_sdhc-fast,power_mw,82.853
bergamot_sdhc-fast,setup_slack_ns,0.022005
bergamot_sdhc-fast,synth_cells,40939
bergamot_sdhc-fast,timed_endpoints,73088
bergamot_sdhc-fast,wire_length_um,429268
bergamot_sdhc-fast_1_6,bench_grant_latency_clocks,6
bergamot_sdhc-fast_1_6,bench_slot_mbps,312.01
bergamot_sdhc-fast_1_6,cell_area_um2,7955.14
bergamot_sdhc-fast_1_6,core_area_um2,24830.1
bergamot_sdhc-fast_1_6,die_area_um2,25597
bergamot_sdhc-fast_1_6,excepted_endpoints,1200
bergamot_sdhc-fast_1_6,exceptions,36
bergamot_sdhc-fast_1_6,hold_slack_ns,0.003622
bergamot_sdhc-fast_1_6,max_delays_ns,0.833
bergamot_sdhc-fast_1_6,period_ns,0.833
bergamot_sdhc-fast_1_6,power_mw,82.7466
bergamot_sdhc-fast_1_6,setup_slack_ns,0.030389
bergamot_sdhc-fast_1_6,synth_cells,41658
bergamot_sdhc-fast_1_6,timed_endpoints,73108
bergamot_sdhc-fast_1_6,wire_length_um,416271
bergamot_sdhc-fast_eco_1_5,bench_grant_latency_clocks,6
bergamot_sdhc-fast_eco_1_5,bench_slot_mbps,312.01
bergamot_sdhc-fast_eco_1_5,cell_area_um2,8019.07
bergamot_sdhc-fast_eco_1_5,core_area_um2,24830.1
bergamot_sdhc-fast_eco_1_5,die_area_um2,25597
bergamot_sdhc-fast_eco_1_5,excepted_endpoints,1200
bergamot_sdhc-fast_eco_1_5,exceptions,36
bergamot_sdhc-fast_eco_1_5,hold_slack_ns,0.009854
bergamot_sdhc-fast_eco_1_5,max_delays_ns,0.833
bergamot_sdhc-fast_eco_1_5,period_ns,0.833
bergamot_sdhc-fast_eco_1_5,power_mw,82.8599
bergamot_sdhc-fast_eco_1_5,setup_slack_ns,0.021777
bergamot_sdhc-fast_eco_1_5,synth_cells,41090
bergamot_sdhc-fast_eco_1_5,timed_endpoints,73098
bergamot_sdhc-fast_eco_1_5,wire_length_um,430494
bergamot_sdhc-fast_spares,bench_grant_latency_clocks,6
bergamot_sdhc-fast_spares,bench_slot_mbps,312.01
bergamot_sdhc-fast_spares,cell_area_um2,8019.07
bergamot_sdhc-fast_spares,core_area_um2,24830.1
bergamot_sdhc-fast_spares,die_area_um2,25597
bergamot_sdhc-fast_spares,excepted_endpoints,1164
bergamot_sdhc-fast_spares,exceptions,32
bergamot_sdhc-fast_spares,hold_slack_ns,0.009854
bergamot_sdhc-fast_spares,max_delays_ns,0.833
bergamot_sdhc-fast_spares,period_ns,0.833
bergamot_sdhc-fast_spares,power_mw,82.8543
bergamot_sdhc-fast_spares,setup_slack_ns,0.021995
bergamot_sdhc-fast_spares,synth_cells,40939
bergamot_sdhc-fast_spares,timed_endpoints,73088
bergamot_sdhc-fast_spares,wire_length_um,429653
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
bergamot_sdhc-spares,bench_grant_latency_clocks,6
bergamot_sdhc-spares,bench_slot_mbps,312.01
bergamot_sdhc-spares,cell_area_um2,7974.34
bergamot_sdhc-spares,core_area_um2,24830.1
bergamot_sdhc-spares,die_area_um2,25597
bergamot_sdhc-spares,excepted_endpoints,1164
bergamot_sdhc-spares,exceptions,32
bergamot_sdhc-spares,hold_slack_ns,0.008716
bergamot_sdhc-spares,max_delays_ns,0.938
bergamot_sdhc-spares,period_ns,0.938
bergamot_sdhc-spares,power_mw,73.6009
bergamot_sdhc-spares,setup_slack_ns,0.046945
bergamot_sdhc-spares,synth_cells,41987
bergamot_sdhc-spares,timed_endpoints,73088
bergamot_sdhc-spares,wire_length_um,431306
