name,figure,value
whinchat_hdr,bench_cycles,53232
whinchat_hdr,bench_merge_rate_pct,100
whinchat_hdr,bench_w_back_to_back_max,32
whinchat_hdr,bench_window_end_ns,373069
whinchat_hdr,bench_window_start_ns,76832
whinchat_hdr,cell_area_um2,1.02875e+06
whinchat_hdr,core_area_um2,3.4247e+06
whinchat_hdr,die_area_um2,3.60051e+06
whinchat_hdr,excepted_endpoints,16
whinchat_hdr,exceptions,8
whinchat_hdr,hold_slack_ns,0.075927
whinchat_hdr,max_delays_ns,4.17
whinchat_hdr,period_ns,8.34
whinchat_hdr,power_mw,12.0633
whinchat_hdr,setup_slack_ns,0.168279
whinchat_hdr,synth_cells,49889
whinchat_hdr,timed_endpoints,41501
whinchat_hdr,wire_length_um,3.70543e+06
