name,figure,value
htf_sector,bench_sector_hits_per_window,64
htf_sector,cell_area_um2,8422.15
htf_sector,core_area_um2,21089
htf_sector,die_area_um2,21724
htf_sector,excepted_endpoints,0
htf_sector,exceptions,2
htf_sector,hold_slack_ns,0.004763
htf_sector,period_ns,0.9825
htf_sector,power_mw,37.6478
htf_sector,setup_slack_ns,0.094147
htf_sector,synth_cells,40908
htf_sector,timed_endpoints,51442
htf_sector,wire_length_um,345604
htf_sector_b1,bench_sector_hits_per_window,64
htf_sector_b1,cell_area_um2,8422.2
htf_sector_b1,core_area_um2,21089
htf_sector_b1,die_area_um2,21724
htf_sector_b1,eco_changed_pct,0.00568128
htf_sector_b1,excepted_endpoints,0
htf_sector_b1,exceptions,2
htf_sector_b1,hold_slack_ns,0.003203
htf_sector_b1,period_ns,0.9825
htf_sector_b1,power_mw,37.6478
htf_sector_b1,setup_slack_ns,0.094148
htf_sector_b1,synth_cells,40908
htf_sector_b1,timed_endpoints,51442
htf_sector_b1,wire_length_um,345604
htf_top,bench_sector_hits_per_window,64
htf_top,cell_area_um2,3774.28
htf_top,core_area_um2,217419
htf_top,die_area_um2,223068
htf_top,excepted_endpoints,56
htf_top,exceptions,7
htf_top,hold_slack_ns,0.011339
htf_top,max_delays_ns,12.9475
htf_top,period_ns,0.9825
htf_top,power_mw,306.698
htf_top,setup_slack_ns,0.033927
htf_top,synth_cells,16057
htf_top,timed_endpoints,16986
htf_top,wire_length_um,374660
htf_top_b1,bench_sector_hits_per_window,64
htf_top_b1,cell_area_um2,3776.25
htf_top_b1,core_area_um2,217419
htf_top_b1,die_area_um2,223068
htf_top_b1,eco_changed_pct,0.0965147
htf_top_b1,excepted_endpoints,56
htf_top_b1,exceptions,7
htf_top_b1,hold_slack_ns,0.006295
htf_top_b1,max_delays_ns,12.9475
htf_top_b1,period_ns,0.9825
htf_top_b1,power_mw,306.698
htf_top_b1,setup_slack_ns,0.033939
htf_top_b1,synth_cells,16057
htf_top_b1,timed_endpoints,16986
htf_top_b1,wire_length_um,374948
