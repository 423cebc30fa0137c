name,figure,value
bauchi_jd,bench_slot_latency_cycles,24308
bauchi_jd,cell_area_um2,844487
bauchi_jd,core_area_um2,6.23665e+06
bauchi_jd,die_area_um2,6.37161e+06
bauchi_jd,excepted_endpoints,6424
bauchi_jd,exceptions,22
bauchi_jd,hold_slack_ns,0.159918
bauchi_jd,max_delays_ns,12.207
bauchi_jd,period_ns,12.207
bauchi_jd,power_mw,65.9751
bauchi_jd,setup_slack_ns,0.845818
bauchi_jd,synth_cells,47213
bauchi_jd,timed_endpoints,74625
bauchi_jd,wire_length_um,5.43497e+06
bauchi_jd_eco1,bench_slot_latency_cycles,24308
bauchi_jd_eco1,cell_area_um2,845380
bauchi_jd_eco1,core_area_um2,6.23665e+06
bauchi_jd_eco1,die_area_um2,6.37161e+06
bauchi_jd_eco1,eco_cells_added_or_moved,143
bauchi_jd_eco1,excepted_endpoints,6424
bauchi_jd_eco1,exceptions,22
bauchi_jd_eco1,hold_slack_ns,0.159918
bauchi_jd_eco1,max_delays_ns,12.207
bauchi_jd_eco1,period_ns,12.207
bauchi_jd_eco1,power_mw,65.9822
bauchi_jd_eco1,setup_slack_ns,0.543299
bauchi_jd_eco1,synth_cells,47207
bauchi_jd_eco1,timed_endpoints,74625
bauchi_jd_eco1,wire_length_um,5.44499e+06
bauchi_jd_eco2,bench_slot_latency_cycles,24308
bauchi_jd_eco2,cell_area_um2,846723
bauchi_jd_eco2,core_area_um2,6.23665e+06
bauchi_jd_eco2,die_area_um2,6.37161e+06
bauchi_jd_eco2,eco_cells_added_or_moved,349
bauchi_jd_eco2,excepted_endpoints,6442
bauchi_jd_eco2,exceptions,22
bauchi_jd_eco2,hold_slack_ns,0.159918
bauchi_jd_eco2,max_delays_ns,12.207
bauchi_jd_eco2,period_ns,12.207
bauchi_jd_eco2,power_mw,66.0079
bauchi_jd_eco2,setup_slack_ns,0.377769
bauchi_jd_eco2,synth_cells,47234
bauchi_jd_eco2,timed_endpoints,74643
bauchi_jd_eco2,wire_length_um,5.45955e+06
bauchi_jd_eco3,bench_slot_latency_cycles,24308
bauchi_jd_eco3,cell_area_um2,844487
bauchi_jd_eco3,core_area_um2,6.23665e+06
bauchi_jd_eco3,die_area_um2,6.37161e+06
bauchi_jd_eco3,excepted_endpoints,6424
bauchi_jd_eco3,exceptions,22
bauchi_jd_eco3,hold_slack_ns,0.159918
bauchi_jd_eco3,max_delays_ns,12.207
bauchi_jd_eco3,period_ns,12.207
bauchi_jd_eco3,power_mw,65.9763
bauchi_jd_eco3,setup_slack_ns,0.845697
bauchi_jd_eco3,synth_cells,47197
bauchi_jd_eco3,timed_endpoints,74625
bauchi_jd_eco3,wire_length_um,5.43623e+06
