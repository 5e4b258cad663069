name,figure,value
sbc,bench_bank_msps,499.94
sbc,cell_area_um2,19790.6
sbc,core_area_um2,41292.4
sbc,die_area_um2,43117.6
sbc,excepted_endpoints,664
sbc,exceptions,34
sbc,hold_slack_ns,0.004921
sbc,max_delays_ns,15.2
sbc,period_ns,1
sbc,power_mw,63.9888
sbc,setup_slack_ns,0.011706
sbc,synth_cells,143511
sbc,timed_endpoints,66728
sbc,wire_length_um,688483
