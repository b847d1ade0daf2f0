name,figure,value
ltssm_tile,bench_cycles,3966
ltssm_tile,bench_peak_cycles,3014
ltssm_tile,bench_peak_end_ns,3522
ltssm_tile,bench_peak_records,3014
ltssm_tile,bench_peak_start_ns,508
ltssm_tile,bench_records_folded_past_255,0
ltssm_tile,bench_records_lost,0
ltssm_tile,bench_records_per_cycle,1
ltssm_tile,bench_relock_ns,17
ltssm_tile,cell_area_um2,4995.76
ltssm_tile,core_area_um2,7634.45
ltssm_tile,die_area_um2,8018.2
ltssm_tile,excepted_endpoints,0
ltssm_tile,exceptions,4
ltssm_tile,hold_slack_ns,0.008755
ltssm_tile,period_ns,1
ltssm_tile,power_mw,13.2266
ltssm_tile,setup_slack_ns,0.054833
ltssm_tile,synth_cells,32184
ltssm_tile,timed_endpoints,25564
ltssm_tile,wire_length_um,185507
ltssm_top,bench_cycles,3966
ltssm_top,bench_peak_cycles,3014
ltssm_top,bench_peak_end_ns,3522
ltssm_top,bench_peak_records,3014
ltssm_top,bench_peak_start_ns,508
ltssm_top,bench_records_folded_past_255,0
ltssm_top,bench_records_lost,0
ltssm_top,bench_records_per_cycle,1
ltssm_top,bench_relock_ns,17
ltssm_top,cell_area_um2,5485.68
ltssm_top,core_area_um2,87716.9
ltssm_top,die_area_um2,89798.5
ltssm_top,excepted_endpoints,972
ltssm_top,exceptions,14
ltssm_top,hold_slack_ns,0.003865
ltssm_top,max_delays_ns,3.5
ltssm_top,multicycles,19
ltssm_top,period_ns,1
ltssm_top,power_mw,125.557
ltssm_top,setup_slack_ns,0.01991
ltssm_top,synth_cells,28104
ltssm_top,timed_endpoints,38491
ltssm_top,wire_length_um,448151
