name,figure,value
htf_sector,bench_sector_hits_per_window,64
htf_sector,cell_area_um2,8601.63
htf_sector,core_area_um2,21089
htf_sector,die_area_um2,21724
htf_sector,excepted_endpoints,0
htf_sector,exceptions,2
htf_sector,hold_slack_ns,0.010045
htf_sector,period_ns,0.9825
htf_sector,power_mw,104.767
htf_sector,setup_slack_ns,0.034919
htf_sector,synth_cells,41139
htf_sector,timed_endpoints,51376
htf_sector,wire_length_um,346567
