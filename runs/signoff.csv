name,figure,value
mre,bench_merge_end_ns,30854
mre,bench_merge_start_ns,26469
mre,bench_sector_cycles,12346
mre,cell_area_um2,9712.35
mre,core_area_um2,34183.5
mre,die_area_um2,100714
mre,excepted_endpoints,1607
mre,exceptions,14
mre,hold_slack_ns,0.006147
mre,max_delays_ns,13.714
mre,period_ns,0.714
mre,power_mw,164.219
mre,setup_slack_ns,0.027414
mre,synth_cells,58371
mre,timed_endpoints,46289
mre,wire_length_um,495695
mre3,bench_merge_end_ns,22079
mre3,bench_merge_start_ns,17694
mre3,bench_sector_cycles,12346
mre3,cell_area_um2,6767.16
mre3,core_area_um2,60855
mre3,die_area_um2,61947.4
mre3,excepted_endpoints,1507
mre3,exceptions,14
mre3,hold_slack_ns,0.00709
mre3,max_delays_ns,13.714
mre3,period_ns,0.714
mre3,power_mw,102.854
mre3,setup_slack_ns,0.037253
mre3,synth_cells,38635
mre3,timed_endpoints,32467
mre3,wire_length_um,321956
mre3_revc,bench_merge_end_ns,22079
mre3_revc,bench_merge_start_ns,17694
mre3_revc,bench_sector_cycles,12346
mre3_revc,cell_area_um2,6767.16
mre3_revc,core_area_um2,60855
mre3_revc,die_area_um2,61947.4
mre3_revc,excepted_endpoints,1507
mre3_revc,exceptions,14
mre3_revc,hold_slack_ns,0.00709
mre3_revc,max_delays_ns,13.714
mre3_revc,period_ns,0.714
mre3_revc,power_mw,102.854
mre3_revc,setup_slack_ns,0.037253
mre3_revc,synth_cells,38616
mre3_revc,timed_endpoints,32467
mre3_revc,wire_length_um,322252
mre_fast,bench_merge_end_ns,28786
mre_fast,bench_merge_start_ns,24696
mre_fast,bench_sector_cycles,12346
mre_fast,cell_area_um2,9822.81
mre_fast,core_area_um2,34183.5
mre_fast,die_area_um2,100714
mre_fast,excepted_endpoints,1607
mre_fast,exceptions,14
mre_fast,hold_slack_ns,0.003881
mre_fast,max_delays_ns,13.666
mre_fast,period_ns,0.666
mre_fast,power_mw,176.78
mre_fast,setup_slack_ns,0.015769
mre_fast,synth_cells,58240
mre_fast,timed_endpoints,46289
mre_fast,wire_length_um,507100
mre_fast_revb,bench_merge_end_ns,28786
mre_fast_revb,bench_merge_start_ns,24696
mre_fast_revb,bench_sector_cycles,12346
mre_fast_revb,cell_area_um2,9790.18
mre_fast_revb,core_area_um2,34183.5
mre_fast_revb,die_area_um2,100714
mre_fast_revb,excepted_endpoints,1639
mre_fast_revb,exceptions,14
mre_fast_revb,hold_slack_ns,0.008791
mre_fast_revb,max_delays_ns,13.666
mre_fast_revb,period_ns,0.666
mre_fast_revb,power_mw,176.092
mre_fast_revb,setup_slack_ns,0.011915
mre_fast_revb,synth_cells,59061
mre_fast_revb,timed_endpoints,46453
mre_fast_revb,wire_length_um,509564
mre_low_power,bench_merge_end_ns,30854
mre_low_power,bench_merge_start_ns,26469
mre_low_power,bench_sector_cycles,12346
mre_low_power,cell_area_um2,9781.3
mre_low_power,cell_power_mw,31.571
mre_low_power,core_area_um2,34183.5
mre_low_power,die_area_um2,100714
mre_low_power,excepted_endpoints,1645
mre_low_power,exceptions,14
mre_low_power,hold_slack_ns,0.006683
mre_low_power,max_delays_ns,13.714
mre_low_power,period_ns,0.714
mre_low_power,power_mw,159.177
mre_low_power,setup_slack_ns,0.023529
mre_low_power,synth_cells,58496
mre_low_power,timed_endpoints,46531
mre_low_power,wire_length_um,508250
mre_revb,bench_merge_end_ns,30854
mre_revb,bench_merge_start_ns,26469
mre_revb,bench_sector_cycles,12346
mre_revb,cell_area_um2,9814.22
mre_revb,core_area_um2,34183.5
mre_revb,die_area_um2,100714
mre_revb,excepted_endpoints,1639
mre_revb,exceptions,14
mre_revb,hold_slack_ns,0.007066
mre_revb,max_delays_ns,13.714
mre_revb,period_ns,0.714
mre_revb,power_mw,165.024
mre_revb,setup_slack_ns,0.019096
mre_revb,synth_cells,58559
mre_revb,timed_endpoints,46453
mre_revb,wire_length_um,519658
