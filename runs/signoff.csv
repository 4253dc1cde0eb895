name,figure,value
tse_engine,bench_legs_per_step,3
tse_engine,bench_step_cycles,320
tse_engine,cell_area_um2,17834.2
tse_engine,core_area_um2,35444.6
tse_engine,die_area_um2,37124.2
tse_engine,excepted_endpoints,508
tse_engine,exceptions,14
tse_engine,hold_slack_ns,0.003652
tse_engine,max_delays_ns,1.25
tse_engine,period_ns,1.25
tse_engine,power_mw,41.2391
tse_engine,setup_slack_ns,0.023519
tse_engine,synth_cells,118708
tse_engine,timed_endpoints,63192
tse_engine,wire_length_um,926843
