name,figure,value
argentite,bench_baseband_ksps,200.005
argentite,bench_bist_cycles,20508
argentite,cell_area_um2,812693
argentite,core_area_um2,3.59242e+06
argentite,core_power_mw,23.8203
argentite,die_area_um2,6.84869e+06
argentite,excepted_endpoints,1804
argentite,exceptions,21
argentite,hold_slack_ns,0.04539
argentite,max_delays_ns,10
argentite,period_ns,10
argentite,power_mw,80.5105
argentite,setup_slack_ns,0.031871
argentite,synth_cells,36213
argentite,timed_endpoints,48773
argentite,wire_length_um,2.30845e+06
argentite-1.1,bench_baseband_ksps,200.005
argentite-1.1,bench_bist_cycles,20508
argentite-1.1,cell_area_um2,790131
argentite-1.1,core_area_um2,3.59242e+06
argentite-1.1,die_area_um2,6.84869e+06
argentite-1.1,excepted_endpoints,1856
argentite-1.1,exceptions,21
argentite-1.1,hold_slack_ns,0.025639
argentite-1.1,max_delays_ns,10
argentite-1.1,period_ns,10
argentite-1.1,power_mw,100.786
argentite-1.1,setup_slack_ns,0.031593
argentite-1.1,synth_cells,37485
argentite-1.1,timed_endpoints,48378
argentite-1.1,wire_length_um,2.24671e+06
argentite-1.2,bench_baseband_ksps,200.005
argentite-1.2,bench_bist_cycles,20508
argentite-1.2,cell_area_um2,804202
argentite-1.2,core_area_um2,3.59242e+06
argentite-1.2,die_area_um2,6.84869e+06
argentite-1.2,excepted_endpoints,1856
argentite-1.2,exceptions,21
argentite-1.2,hold_slack_ns,0.025644
argentite-1.2,max_delays_ns,10
argentite-1.2,period_ns,10
argentite-1.2,power_mw,100.681
argentite-1.2,setup_slack_ns,0.031593
argentite-1.2,synth_cells,37660
argentite-1.2,timed_endpoints,48378
argentite-1.2,wire_length_um,2.25934e+06
argentite-1.3,bench_baseband_ksps,200.005
argentite-1.3,bench_bist_cycles,20508
argentite-1.3,cell_area_um2,804202
argentite-1.3,core_area_um2,3.59242e+06
argentite-1.3,die_area_um2,6.84869e+06
argentite-1.3,excepted_endpoints,1856
argentite-1.3,exceptions,21
argentite-1.3,hold_slack_ns,0.025644
argentite-1.3,max_delays_ns,10
argentite-1.3,period_ns,10
argentite-1.3,power_mw,100.686
argentite-1.3,setup_slack_ns,0.031593
argentite-1.3,synth_cells,37620
argentite-1.3,timed_endpoints,48386
argentite-1.3,wire_length_um,2.25963e+06
argentite-1.4,bench_baseband_ksps,200.005
argentite-1.4,bench_bist_cycles,20508
argentite-1.4,cell_area_um2,804202
argentite-1.4,core_area_um2,3.59242e+06
argentite-1.4,die_area_um2,6.84869e+06
argentite-1.4,excepted_endpoints,1856
argentite-1.4,exceptions,21
argentite-1.4,hold_slack_ns,0.025781
argentite-1.4,max_delays_ns,10
argentite-1.4,period_ns,10
argentite-1.4,power_mw,98.7989
argentite-1.4,setup_slack_ns,0.031593
argentite-1.4,synth_cells,37459
argentite-1.4,timed_endpoints,48426
argentite-1.4,wire_length_um,2.26507e+06
