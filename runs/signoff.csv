name,figure,value
sbc,bench_bank_msps,499.94
sbc,cell_area_um2,19718.5
sbc,core_area_um2,41292.4
sbc,die_area_um2,43117.6
sbc,excepted_endpoints,660
sbc,exceptions,32
sbc,hold_slack_ns,0.007426
sbc,max_delays_ns,15.2
sbc,period_ns,1
sbc,power_mw,63.3711
sbc,setup_slack_ns,0.005577
sbc,synth_cells,142943
sbc,timed_endpoints,66644
sbc,wire_length_um,692363
