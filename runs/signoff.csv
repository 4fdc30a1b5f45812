name,figure,value
pea_tile,bench_cycles,1202
pea_tile,bench_load_from_ns,444.375
pea_tile,bench_load_to_ns,804.375
pea_tile,bench_macs_per_cycle,16
pea_tile,bench_ops_per_cycle,40
pea_tile,cell_area_um2,3272.96
pea_tile,core_area_um2,5852.12
pea_tile,die_area_um2,6023.97
pea_tile,excepted_endpoints,0
pea_tile,exceptions,4
pea_tile,hold_slack_ns,0.002094
pea_tile,period_ns,1.25
pea_tile,power_mw,4.40642
pea_tile,setup_slack_ns,0.009434
pea_tile,synth_cells,20558
pea_tile,timed_endpoints,13491
pea_tile,wire_length_um,213739
