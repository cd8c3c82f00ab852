name,figure,value
cqp_part,bench_cycles,20144
cqp_part,bench_ingress_busy_permille,592
cqp_part,bench_write_symbols_permille,1000
cqp_part,cell_area_um2,360721
cqp_part,core_area_um2,1.28747e+06
cqp_part,die_area_um2,1.29548e+06
cqp_part,excepted_endpoints,416
cqp_part,exceptions,10
cqp_part,hold_slack_ns,0.082835
cqp_part,max_delays_ns,12
cqp_part,period_ns,7.14
cqp_part,power_mw,9.22024
cqp_part,setup_slack_ns,0.39547
cqp_part,synth_cells,11112
cqp_part,timed_endpoints,16210
cqp_part,wire_length_um,1.16436e+06
cqp_part-eco,bench_cycles,20144
cqp_part-eco,bench_ingress_busy_permille,592
cqp_part-eco,bench_write_symbols_permille,1000
cqp_part-eco,cell_area_um2,360882
cqp_part-eco,core_area_um2,1.28747e+06
cqp_part-eco,die_area_um2,1.29548e+06
cqp_part-eco,excepted_endpoints,420
cqp_part-eco,exceptions,10
cqp_part-eco,hold_slack_ns,0.077533
cqp_part-eco,max_delays_ns,12
cqp_part-eco,period_ns,7.14
cqp_part-eco,power_mw,9.24323
cqp_part-eco,setup_slack_ns,0.395771
cqp_part-eco,synth_cells,11070
cqp_part-eco,timed_endpoints,16219
cqp_part-eco,wire_length_um,1.16531e+06
cqp_part-eco12,bench_cycles,20144
cqp_part-eco12,bench_ingress_busy_permille,592
cqp_part-eco12,bench_write_symbols_permille,1000
cqp_part-eco12,cell_area_um2,360882
cqp_part-eco12,core_area_um2,1.28747e+06
cqp_part-eco12,die_area_um2,1.29548e+06
cqp_part-eco12,excepted_endpoints,420
cqp_part-eco12,exceptions,10
cqp_part-eco12,hold_slack_ns,0.077533
cqp_part-eco12,max_delays_ns,12
cqp_part-eco12,period_ns,7.14
cqp_part-eco12,power_mw,9.24323
cqp_part-eco12,setup_slack_ns,0.395771
cqp_part-eco12,synth_cells,11070
cqp_part-eco12,timed_endpoints,16219
cqp_part-eco12,wire_length_um,1.16531e+06
cqp_top,bench_cycles,20144
cqp_top,bench_ingress_busy_permille,592
cqp_top,bench_write_symbols_permille,1000
cqp_top,cell_area_um2,405088
cqp_top,core_area_um2,6.07464e+06
cqp_top,die_area_um2,6.16225e+06
cqp_top,excepted_endpoints,90
cqp_top,exceptions,10
cqp_top,hold_slack_ns,0.047617
cqp_top,max_delays_ns,12
cqp_top,period_ns,7.14
cqp_top,power_mw,52.4104
cqp_top,setup_slack_ns,1.03585
cqp_top,synth_cells,15933
cqp_top,timed_endpoints,18234
cqp_top,wire_length_um,1.62015e+06
cqp_top-eco,bench_cycles,20144
cqp_top-eco,bench_ingress_busy_permille,592
cqp_top-eco,bench_write_symbols_permille,1000
cqp_top-eco,cell_area_um2,405088
cqp_top-eco,core_area_um2,6.07464e+06
cqp_top-eco,die_area_um2,6.16225e+06
cqp_top-eco,excepted_endpoints,90
cqp_top-eco,exceptions,10
cqp_top-eco,hold_slack_ns,0.047832
cqp_top-eco,max_delays_ns,12
cqp_top-eco,period_ns,7.14
cqp_top-eco,power_mw,52.5024
cqp_top-eco,setup_slack_ns,1.03585
cqp_top-eco,synth_cells,15933
cqp_top-eco,timed_endpoints,18234
cqp_top-eco,wire_length_um,1.62015e+06
cqp_top-eco12,bench_cycles,20144
cqp_top-eco12,bench_ingress_busy_permille,592
cqp_top-eco12,bench_write_symbols_permille,1000
cqp_top-eco12,cell_area_um2,405709
cqp_top-eco12,core_area_um2,6.07464e+06
cqp_top-eco12,die_area_um2,6.16225e+06
cqp_top-eco12,excepted_endpoints,90
cqp_top-eco12,exceptions,10
cqp_top-eco12,hold_slack_ns,0.047833
cqp_top-eco12,max_delays_ns,12
cqp_top-eco12,period_ns,7.14
cqp_top-eco12,power_mw,52.505
cqp_top-eco12,setup_slack_ns,0.645495
cqp_top-eco12,synth_cells,15872
cqp_top-eco12,timed_endpoints,18234
cqp_top-eco12,wire_length_um,1.62798e+06
