name,figure,value
sbc,bench_bank_msps,499.94
sbc,cell_area_um2,19390.6
sbc,core_area_um2,42410.3
sbc,die_area_um2,44259.7
sbc,excepted_endpoints,656
sbc,exceptions,30
sbc,hold_slack_ns,-0.128444
sbc,max_delays_ns,15.2
sbc,period_ns,1
sbc,power_mw,81.624
sbc,setup_slack_ns,0.010902
sbc,synth_cells,145643
sbc,timed_endpoints,66614
sbc,wire_length_um,718697
