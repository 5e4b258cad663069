name,figure,value
sbc,bench_bank_msps,499.94
sbc,cell_area_um2,19902.1
sbc,core_area_um2,42410.3
sbc,die_area_um2,44259.7
sbc,excepted_endpoints,660
sbc,exceptions,32
sbc,hold_slack_ns,0.005919
sbc,max_delays_ns,15.2
sbc,period_ns,1
sbc,power_mw,82.2446
sbc,setup_slack_ns,0.031497
sbc,synth_cells,145643
sbc,timed_endpoints,66618
sbc,wire_length_um,698396
