name,figure,value
isic,bench_loop_cycles,16310
isic,bench_macs,2
isic,bench_symbol_cycles,16287
isic,cell_area_um2,9627.77
isic,core_area_um2,49760
isic,decision_loop_margin,686
isic,die_area_um2,51823.2
isic,excepted_endpoints,292
isic,exceptions,8
isic,hold_slack_ns,0.010327
isic,max_delays_ns,1.25
isic,period_ns,1.25
isic,power_mw,81.0699
isic,setup_slack_ns,0.0293
isic,symbol_cycle_margin,97
isic,synth_cells,54605
isic,timed_endpoints,48897
isic,wire_length_um,619251
isic_900,bench_loop_cycles,16310
isic_900,bench_macs,2
isic_900,bench_symbol_cycles,16287
isic_900,cell_area_um2,9692.75
isic_900,core_area_um2,49760
isic_900,decision_loop_margin,686
isic_900,die_area_um2,51823.2
isic_900,excepted_endpoints,296
isic_900,exceptions,8
isic_900,hold_slack_ns,0.009667
isic_900,max_delays_ns,1.111
isic_900,period_ns,1.111
isic_900,power_mw,87.9643
isic_900,setup_slack_ns,0.015325
isic_900,symbol_cycle_margin,97
isic_900,synth_cells,55360
isic_900,timed_endpoints,48909
isic_900,wire_length_um,626113
isic_compact,bench_loop_cycles,16310
isic_compact,bench_macs,2
isic_compact,bench_symbol_cycles,16287
isic_compact,cell_area_um2,9727.12
isic_compact,core_area_um2,40646.7
isic_compact,decision_loop_margin,686
isic_compact,die_area_um2,42512.9
isic_compact,excepted_endpoints,296
isic_compact,exceptions,8
isic_compact,hold_slack_ns,0.009884
isic_compact,max_delays_ns,1.25
isic_compact,period_ns,1.25
isic_compact,power_mw,81.7356
isic_compact,setup_slack_ns,0.028521
isic_compact,symbol_cycle_margin,97
isic_compact,synth_cells,54807
isic_compact,timed_endpoints,49085
isic_compact,wire_length_um,626660
isic_compact_eco,bench_loop_cycles,16310
isic_compact_eco,bench_macs,2
isic_compact_eco,bench_symbol_cycles,16287
isic_compact_eco,cell_area_um2,9727.12
isic_compact_eco,core_area_um2,40646.7
isic_compact_eco,decision_loop_margin,686
isic_compact_eco,die_area_um2,42512.9
isic_compact_eco,excepted_endpoints,300
isic_compact_eco,exceptions,9
isic_compact_eco,hold_slack_ns,0.009885
isic_compact_eco,max_delays_ns,1.25
isic_compact_eco,period_ns,1.25
isic_compact_eco,power_mw,81.7358
isic_compact_eco,setup_slack_ns,0.02849
isic_compact_eco,symbol_cycle_margin,97
isic_compact_eco,synth_cells,54303
isic_compact_eco,timed_endpoints,49089
isic_compact_eco,wire_length_um,626735
isic_eco,bench_loop_cycles,16310
isic_eco,bench_macs,2
isic_eco,bench_symbol_cycles,16287
isic_eco,cell_area_um2,9663.03
isic_eco,core_area_um2,49760
isic_eco,decision_loop_margin,686
isic_eco,die_area_um2,51823.2
isic_eco,excepted_endpoints,292
isic_eco,exceptions,8
isic_eco,hold_slack_ns,0.012382
isic_eco,max_delays_ns,1.25
isic_eco,period_ns,1.25
isic_eco,power_mw,81.2506
isic_eco,setup_slack_ns,0.024036
isic_eco,symbol_cycle_margin,97
isic_eco,synth_cells,54605
isic_eco,timed_endpoints,48897
isic_eco,wire_length_um,619473
isic_reset_eco,bench_loop_cycles,16310
isic_reset_eco,bench_macs,2
isic_reset_eco,bench_symbol_cycles,16287
isic_reset_eco,cell_area_um2,9665.23
isic_reset_eco,core_area_um2,49760
isic_reset_eco,decision_loop_margin,686
isic_reset_eco,die_area_um2,51823.2
isic_reset_eco,excepted_endpoints,296
isic_reset_eco,exceptions,8
isic_reset_eco,hold_slack_ns,0.012547
isic_reset_eco,max_delays_ns,1.25
isic_reset_eco,period_ns,1.25
isic_reset_eco,power_mw,81.2526
isic_reset_eco,setup_slack_ns,0.024036
isic_reset_eco,symbol_cycle_margin,97
isic_reset_eco,synth_cells,54786
isic_reset_eco,timed_endpoints,48909
isic_reset_eco,wire_length_um,619701
