name,figure,value
dec_asap7,bench_clocks_per_sample,4
dec_asap7,cell_area_um2,3696.86
dec_asap7,core_area_um2,6089.92
dec_asap7,die_area_um2,6554.73
dec_asap7,die_aspect,5.00746
dec_asap7,excepted_endpoints,4968
dec_asap7,exceptions,12
dec_asap7,hold_slack_ns,0.008396
dec_asap7,max_delays_ns,10.8333
dec_asap7,period_ns,0.8333
dec_asap7,power_mw,12.1589
dec_asap7,setup_slack_ns,0.01426
dec_asap7,synth_cells,19156
dec_asap7,timed_endpoints,21760
dec_asap7,wire_length_um,82723.8
dec_asap7_1400mhz,bench_clocks_per_sample,4
dec_asap7_1400mhz,cell_area_um2,3840.5
dec_asap7_1400mhz,core_area_um2,6089.92
dec_asap7_1400mhz,die_area_um2,6554.73
dec_asap7_1400mhz,die_aspect,5.00746
dec_asap7_1400mhz,excepted_endpoints,4992
dec_asap7_1400mhz,exceptions,12
dec_asap7_1400mhz,hold_slack_ns,0.009529
dec_asap7_1400mhz,max_delays_ns,10.7142
dec_asap7_1400mhz,period_ns,0.7142
dec_asap7_1400mhz,power_mw,14.5483
dec_asap7_1400mhz,setup_slack_ns,0.010825
dec_asap7_1400mhz,synth_cells,19446
dec_asap7_1400mhz,timed_endpoints,21808
dec_asap7_1400mhz,wire_length_um,88072.7
dec_asap7_1400mhz_eco2,bench_clocks_per_sample,4
dec_asap7_1400mhz_eco2,cell_area_um2,3840.5
dec_asap7_1400mhz_eco2,core_area_um2,6089.92
dec_asap7_1400mhz_eco2,die_area_um2,6554.73
dec_asap7_1400mhz_eco2,die_aspect,5.00746
dec_asap7_1400mhz_eco2,excepted_endpoints,4992
dec_asap7_1400mhz_eco2,exceptions,12
dec_asap7_1400mhz_eco2,hold_slack_ns,0.009536
dec_asap7_1400mhz_eco2,max_delays_ns,10.7142
dec_asap7_1400mhz_eco2,period_ns,0.7142
dec_asap7_1400mhz_eco2,power_mw,14.5484
dec_asap7_1400mhz_eco2,setup_slack_ns,0.010825
dec_asap7_1400mhz_eco2,synth_cells,19557
dec_asap7_1400mhz_eco2,timed_endpoints,21808
dec_asap7_1400mhz_eco2,wire_length_um,88202
dec_asap7_1400mhz_eco3,bench_clocks_per_sample,4
dec_asap7_1400mhz_eco3,cell_area_um2,3840.5
dec_asap7_1400mhz_eco3,core_area_um2,6089.92
dec_asap7_1400mhz_eco3,die_area_um2,6554.73
dec_asap7_1400mhz_eco3,die_aspect,5.00746
dec_asap7_1400mhz_eco3,excepted_endpoints,4992
dec_asap7_1400mhz_eco3,exceptions,12
dec_asap7_1400mhz_eco3,hold_slack_ns,0.009528
dec_asap7_1400mhz_eco3,max_delays_ns,10.7142
dec_asap7_1400mhz_eco3,period_ns,0.7142
dec_asap7_1400mhz_eco3,power_mw,14.5486
dec_asap7_1400mhz_eco3,setup_slack_ns,0.010825
dec_asap7_1400mhz_eco3,synth_cells,19504
dec_asap7_1400mhz_eco3,timed_endpoints,21808
dec_asap7_1400mhz_eco3,wire_length_um,88256.7
dec_asap7_1400mhz_eco4,bench_clocks_per_sample,4
dec_asap7_1400mhz_eco4,cell_area_um2,3860.1
dec_asap7_1400mhz_eco4,core_area_um2,6089.92
dec_asap7_1400mhz_eco4,die_area_um2,6554.73
dec_asap7_1400mhz_eco4,die_aspect,5.00746
dec_asap7_1400mhz_eco4,excepted_endpoints,5060
dec_asap7_1400mhz_eco4,exceptions,12
dec_asap7_1400mhz_eco4,hold_slack_ns,0.0085
dec_asap7_1400mhz_eco4,max_delays_ns,10.7142
dec_asap7_1400mhz_eco4,period_ns,0.7142
dec_asap7_1400mhz_eco4,power_mw,14.5658
dec_asap7_1400mhz_eco4,setup_slack_ns,0.010995
dec_asap7_1400mhz_eco4,synth_cells,19718
dec_asap7_1400mhz_eco4,timed_endpoints,21928
dec_asap7_1400mhz_eco4,wire_length_um,90543.2
dec_asap7_compact,bench_clocks_per_sample,4
dec_asap7_compact,cell_area_um2,3780.36
dec_asap7_compact,core_area_um2,4986.36
dec_asap7_compact,die_area_um2,5407.43
dec_asap7_compact,die_aspect,4.98361
dec_asap7_compact,excepted_endpoints,4992
dec_asap7_compact,exceptions,12
dec_asap7_compact,hold_slack_ns,0.007913
dec_asap7_compact,max_delays_ns,10.8333
dec_asap7_compact,period_ns,0.8333
dec_asap7_compact,power_mw,12.2462
dec_asap7_compact,setup_slack_ns,0.011824
dec_asap7_compact,synth_cells,19228
dec_asap7_compact,timed_endpoints,21808
dec_asap7_compact,wire_length_um,85332.9
dec_asap7_compact_eco3,bench_clocks_per_sample,4
dec_asap7_compact_eco3,cell_area_um2,3780.36
dec_asap7_compact_eco3,core_area_um2,4986.36
dec_asap7_compact_eco3,die_area_um2,5407.43
dec_asap7_compact_eco3,die_aspect,4.98361
dec_asap7_compact_eco3,excepted_endpoints,4992
dec_asap7_compact_eco3,exceptions,12
dec_asap7_compact_eco3,hold_slack_ns,0.007889
dec_asap7_compact_eco3,max_delays_ns,10.8333
dec_asap7_compact_eco3,period_ns,0.8333
dec_asap7_compact_eco3,power_mw,12.2464
dec_asap7_compact_eco3,setup_slack_ns,0.011824
dec_asap7_compact_eco3,synth_cells,19072
dec_asap7_compact_eco3,timed_endpoints,21808
dec_asap7_compact_eco3,wire_length_um,85377.2
dec_asap7_compact_eco4,bench_clocks_per_sample,4
dec_asap7_compact_eco4,cell_area_um2,3800.09
dec_asap7_compact_eco4,core_area_um2,4986.36
dec_asap7_compact_eco4,die_area_um2,5407.43
dec_asap7_compact_eco4,die_aspect,4.98361
dec_asap7_compact_eco4,excepted_endpoints,5060
dec_asap7_compact_eco4,exceptions,12
dec_asap7_compact_eco4,hold_slack_ns,0.008887
dec_asap7_compact_eco4,max_delays_ns,10.8333
dec_asap7_compact_eco4,period_ns,0.8333
dec_asap7_compact_eco4,power_mw,12.2627
dec_asap7_compact_eco4,setup_slack_ns,0.011824
dec_asap7_compact_eco4,synth_cells,19166
dec_asap7_compact_eco4,timed_endpoints,21928
dec_asap7_compact_eco4,wire_length_um,87258.8
dec_asap7_eco1,bench_clocks_per_sample,4
dec_asap7_eco1,cell_area_um2,3703.6
dec_asap7_eco1,core_area_um2,6089.92
dec_asap7_eco1,die_area_um2,6554.73
dec_asap7_eco1,die_aspect,5.00746
dec_asap7_eco1,excepted_endpoints,4992
dec_asap7_eco1,exceptions,12
dec_asap7_eco1,hold_slack_ns,0.008396
dec_asap7_eco1,max_delays_ns,10.8333
dec_asap7_eco1,period_ns,0.8333
dec_asap7_eco1,power_mw,12.1769
dec_asap7_eco1,setup_slack_ns,0.014241
dec_asap7_eco1,synth_cells,19066
dec_asap7_eco1,timed_endpoints,21808
dec_asap7_eco1,wire_length_um,83340.8
dec_asap7_eco3,bench_clocks_per_sample,4
dec_asap7_eco3,cell_area_um2,3703.83
dec_asap7_eco3,core_area_um2,6089.92
dec_asap7_eco3,die_area_um2,6554.73
dec_asap7_eco3,die_aspect,5.00746
dec_asap7_eco3,excepted_endpoints,4992
dec_asap7_eco3,exceptions,12
dec_asap7_eco3,hold_slack_ns,0.008396
dec_asap7_eco3,max_delays_ns,10.8333
dec_asap7_eco3,period_ns,0.8333
dec_asap7_eco3,power_mw,12.1769
dec_asap7_eco3,setup_slack_ns,0.014241
dec_asap7_eco3,synth_cells,19127
dec_asap7_eco3,timed_endpoints,21808
dec_asap7_eco3,wire_length_um,83367.1
dec_asap7_eco4,bench_clocks_per_sample,4
dec_asap7_eco4,cell_area_um2,3723.29
dec_asap7_eco4,core_area_um2,6089.92
dec_asap7_eco4,die_area_um2,6554.73
dec_asap7_eco4,die_aspect,5.00746
dec_asap7_eco4,excepted_endpoints,5060
dec_asap7_eco4,exceptions,12
dec_asap7_eco4,hold_slack_ns,0.006387
dec_asap7_eco4,max_delays_ns,10.8333
dec_asap7_eco4,period_ns,0.8333
dec_asap7_eco4,power_mw,12.1944
dec_asap7_eco4,setup_slack_ns,0.014234
dec_asap7_eco4,synth_cells,19318
dec_asap7_eco4,timed_endpoints,21928
dec_asap7_eco4,wire_length_um,85849.3
dec_ihp,bench_clocks_per_sample,4
dec_ihp,cell_area_um2,613322
dec_ihp,core_area_um2,990945
dec_ihp,die_area_um2,1.0115e+06
dec_ihp,die_aspect,4.99907
dec_ihp,excepted_endpoints,4968
dec_ihp,exceptions,12
dec_ihp,hold_slack_ns,0.028688
dec_ihp,max_delays_ns,45.5555
dec_ihp,period_ns,5.5555
dec_ihp,power_mw,51.5744
dec_ihp,setup_slack_ns,0.415683
dec_ihp,synth_cells,29507
dec_ihp,timed_endpoints,21760
dec_ihp,wire_length_um,1.22096e+06
dec_ihp_eco1,bench_clocks_per_sample,4
dec_ihp_eco1,cell_area_um2,614454
dec_ihp_eco1,core_area_um2,990945
dec_ihp_eco1,die_area_um2,1.0115e+06
dec_ihp_eco1,die_aspect,4.99907
dec_ihp_eco1,excepted_endpoints,4992
dec_ihp_eco1,exceptions,12
dec_ihp_eco1,hold_slack_ns,0.029076
dec_ihp_eco1,max_delays_ns,45.5555
dec_ihp_eco1,period_ns,5.5555
dec_ihp_eco1,power_mw,51.7057
dec_ihp_eco1,setup_slack_ns,0.415438
dec_ihp_eco1,synth_cells,29558
dec_ihp_eco1,timed_endpoints,21808
dec_ihp_eco1,wire_length_um,1.238e+06
dec_ihp_spares,bench_clocks_per_sample,4
dec_ihp_spares,cell_area_um2,625572
dec_ihp_spares,core_area_um2,990945
dec_ihp_spares,die_area_um2,1.0115e+06
dec_ihp_spares,die_aspect,4.99907
dec_ihp_spares,excepted_endpoints,4992
dec_ihp_spares,exceptions,12
dec_ihp_spares,hold_slack_ns,0.049969
dec_ihp_spares,max_delays_ns,45.5555
dec_ihp_spares,period_ns,5.5555
dec_ihp_spares,power_mw,51.855
dec_ihp_spares,setup_slack_ns,0.542772
dec_ihp_spares,synth_cells,29558
dec_ihp_spares,timed_endpoints,21808
dec_ihp_spares,wire_length_um,1.25635e+06
dec_ihp_spares_eco2,bench_clocks_per_sample,4
dec_ihp_spares_eco2,cell_area_um2,625572
dec_ihp_spares_eco2,core_area_um2,990945
dec_ihp_spares_eco2,die_area_um2,1.0115e+06
dec_ihp_spares_eco2,die_aspect,4.99907
dec_ihp_spares_eco2,excepted_endpoints,4992
dec_ihp_spares_eco2,exceptions,12
dec_ihp_spares_eco2,hold_slack_ns,0.049969
dec_ihp_spares_eco2,max_delays_ns,45.5555
dec_ihp_spares_eco2,period_ns,5.5555
dec_ihp_spares_eco2,power_mw,51.8553
dec_ihp_spares_eco2,setup_slack_ns,0.542772
dec_ihp_spares_eco2,synth_cells,29578
dec_ihp_spares_eco2,timed_endpoints,21808
dec_ihp_spares_eco2,wire_length_um,1.25781e+06
dec_ihp_spares_eco3,bench_clocks_per_sample,4
dec_ihp_spares_eco3,cell_area_um2,625572
dec_ihp_spares_eco3,core_area_um2,990945
dec_ihp_spares_eco3,die_area_um2,1.0115e+06
dec_ihp_spares_eco3,die_aspect,4.99907
dec_ihp_spares_eco3,excepted_endpoints,4992
dec_ihp_spares_eco3,exceptions,12
dec_ihp_spares_eco3,hold_slack_ns,0.049974
dec_ihp_spares_eco3,max_delays_ns,45.5555
dec_ihp_spares_eco3,period_ns,5.5555
dec_ihp_spares_eco3,power_mw,51.8558
dec_ihp_spares_eco3,setup_slack_ns,0.542772
dec_ihp_spares_eco3,synth_cells,29553
dec_ihp_spares_eco3,timed_endpoints,21808
dec_ihp_spares_eco3,wire_length_um,1.25889e+06
dec_ihp_spares_eco4,bench_clocks_per_sample,4
dec_ihp_spares_eco4,cell_area_um2,628555
dec_ihp_spares_eco4,core_area_um2,990945
dec_ihp_spares_eco4,die_area_um2,1.0115e+06
dec_ihp_spares_eco4,die_aspect,4.99907
dec_ihp_spares_eco4,excepted_endpoints,5060
dec_ihp_spares_eco4,exceptions,12
dec_ihp_spares_eco4,hold_slack_ns,0.048909
dec_ihp_spares_eco4,max_delays_ns,45.5555
dec_ihp_spares_eco4,period_ns,5.5555
dec_ihp_spares_eco4,power_mw,51.9849
dec_ihp_spares_eco4,setup_slack_ns,0.542772
dec_ihp_spares_eco4,synth_cells,29666
dec_ihp_spares_eco4,timed_endpoints,21928
dec_ihp_spares_eco4,wire_length_um,1.29605e+06
