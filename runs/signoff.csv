name,figure,value
cqp_part,bench_cycles,20144
cqp_part,bench_ingress_busy_permille,592
cqp_part,bench_write_symbols_permille,1000
cqp_part,cell_area_um2,336457
cqp_part,core_area_um2,1.2454e+06
cqp_part,die_area_um2,1.25307e+06
cqp_part,excepted_endpoints,420
cqp_part,exceptions,10
cqp_part,hold_slack_ns,0.037534
cqp_part,max_delays_ns,11
cqp_part,period_ns,7.14
cqp_part,power_mw,8.55112
cqp_part,setup_slack_ns,0.653374
cqp_part,synth_cells,10699
cqp_part,timed_endpoints,15289
cqp_part,wire_length_um,1.09455e+06
cqp_part-g160,bench_cycles,20144
cqp_part-g160,bench_ingress_busy_permille,592
cqp_part-g160,bench_write_symbols_permille,1000
cqp_part-g160,cell_area_um2,336457
cqp_part-g160,core_area_um2,1.2454e+06
cqp_part-g160,die_area_um2,1.25307e+06
cqp_part-g160,excepted_endpoints,420
cqp_part-g160,exceptions,10
cqp_part-g160,hold_slack_ns,0.037534
cqp_part-g160,max_delays_ns,11
cqp_part-g160,period_ns,6.25
cqp_part-g160,power_mw,9.14732
cqp_part-g160,setup_slack_ns,0.521498
cqp_part-g160,synth_cells,10699
cqp_part-g160,timed_endpoints,15289
cqp_part-g160,wire_length_um,1.09455e+06
cqp_top,bench_cycles,20144
cqp_top,bench_ingress_busy_permille,592
cqp_top,bench_write_symbols_permille,1000
cqp_top,cell_area_um2,411580
cqp_top,core_area_um2,5.84215e+06
cqp_top,die_area_um2,5.929e+06
cqp_top,excepted_endpoints,90
cqp_top,exceptions,10
cqp_top,hold_slack_ns,0.08955
cqp_top,max_delays_ns,11
cqp_top,period_ns,7.14
cqp_top,power_mw,49.5833
cqp_top,setup_slack_ns,1.31756
cqp_top,synth_cells,15943
cqp_top,timed_endpoints,18229
cqp_top,wire_length_um,1.63185e+06
cqp_top-eco21,bench_cycles,20144
cqp_top-eco21,bench_ingress_busy_permille,592
cqp_top-eco21,bench_write_symbols_permille,1000
cqp_top-eco21,cell_area_um2,399625
cqp_top-eco21,core_area_um2,5.84215e+06
cqp_top-eco21,die_area_um2,5.929e+06
cqp_top-eco21,excepted_endpoints,90
cqp_top-eco21,exceptions,10
cqp_top-eco21,hold_slack_ns,0.082985
cqp_top-eco21,max_delays_ns,12
cqp_top-eco21,period_ns,7.14
cqp_top-eco21,power_mw,48.1203
cqp_top-eco21,setup_slack_ns,1.01937
cqp_top-eco21,synth_cells,15887
cqp_top-eco21,timed_endpoints,18234
cqp_top-eco21,wire_length_um,1.62659e+06
cqp_top-g160,bench_cycles,20144
cqp_top-g160,bench_ingress_busy_permille,592
cqp_top-g160,bench_write_symbols_permille,1000
cqp_top-g160,cell_area_um2,411580
cqp_top-g160,core_area_um2,5.84215e+06
cqp_top-g160,die_area_um2,5.929e+06
cqp_top-g160,excepted_endpoints,90
cqp_top-g160,exceptions,10
cqp_top-g160,hold_slack_ns,0.08955
cqp_top-g160,max_delays_ns,11
cqp_top-g160,period_ns,6.25
cqp_top-g160,power_mw,53.8103
cqp_top-g160,setup_slack_ns,0.427559
cqp_top-g160,synth_cells,15943
cqp_top-g160,timed_endpoints,18229
cqp_top-g160,wire_length_um,1.63185e+06
