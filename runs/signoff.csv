name,figure,value
str_channel,bench_cycles_per_symbol,34
str_channel,cell_area_um2,11471.4
str_channel,core_area_um2,25985.5
str_channel,die_area_um2,27098.3
str_channel,excepted_endpoints,0
str_channel,exceptions,5
str_channel,hold_slack_ns,0.001786
str_channel,period_ns,0.90909
str_channel,power_mw,116.15
str_channel,setup_slack_ns,0.007114
str_channel,synth_cells,78821
str_channel,timed_endpoints,36553
str_channel,wire_length_um,428370
