name,figure,value
bauchi_jd,bench_slot_latency_cycles,24308
bauchi_jd,cell_area_um2,825830
bauchi_jd,core_area_um2,6.23665e+06
bauchi_jd,die_area_um2,6.37161e+06
bauchi_jd,excepted_endpoints,6318
bauchi_jd,exceptions,22
bauchi_jd,hold_slack_ns,0.115347
bauchi_jd,max_delays_ns,12.207
bauchi_jd,period_ns,12.207
bauchi_jd,power_mw,113.161
bauchi_jd,setup_slack_ns,0.674334
bauchi_jd,synth_cells,47392
bauchi_jd,timed_endpoints,74346
bauchi_jd,wire_length_um,5.45661e+06
