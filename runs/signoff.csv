name,figure,value
whinchat_hdr,bench_cycles,53232
whinchat_hdr,bench_merge_rate_pct,100
whinchat_hdr,bench_w_back_to_back_max,16
whinchat_hdr,bench_window_end_ns,373069
whinchat_hdr,bench_window_start_ns,76832
whinchat_hdr,cell_area_um2,1.01306e+06
whinchat_hdr,core_area_um2,3.4247e+06
whinchat_hdr,die_area_um2,3.60051e+06
whinchat_hdr,excepted_endpoints,16
whinchat_hdr,exceptions,8
whinchat_hdr,hold_slack_ns,0.06713
whinchat_hdr,max_delays_ns,4.17
whinchat_hdr,period_ns,8.34
whinchat_hdr,power_mw,10.341
whinchat_hdr,setup_slack_ns,0.199381
whinchat_hdr,synth_cells,50121
whinchat_hdr,timed_endpoints,41451
whinchat_hdr,wire_length_um,3.59191e+06
