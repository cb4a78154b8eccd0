name,figure,value
str_channel,bench_cycles_per_symbol,34
str_channel,cell_area_um2,11563.5
str_channel,core_area_um2,25985.5
str_channel,die_area_um2,27098.3
str_channel,excepted_endpoints,0
str_channel,exceptions,5
str_channel,hold_slack_ns,0.001068
str_channel,period_ns,0.90909
str_channel,power_mw,116.492
str_channel,setup_slack_ns,0.005483
str_channel,synth_cells,78928
str_channel,timed_endpoints,36678
str_channel,wire_length_um,435705
str_channel_1200,bench_cycles_per_symbol,34
str_channel_1200,cell_area_um2,11699.9
str_channel_1200,core_area_um2,25985.5
str_channel_1200,die_area_um2,27098.3
str_channel_1200,excepted_endpoints,0
str_channel_1200,exceptions,5
str_channel_1200,hold_slack_ns,0.001483
str_channel_1200,period_ns,0.83333
str_channel_1200,power_mw,129.349
str_channel_1200,setup_slack_ns,0.000326
str_channel_1200,synth_cells,78872
str_channel_1200,timed_endpoints,36678
str_channel_1200,wire_length_um,433133
str_channel_eco,bench_cycles_per_symbol,34
str_channel_eco,cell_area_um2,11473.9
str_channel_eco,core_area_um2,25985.5
str_channel_eco,die_area_um2,27098.3
str_channel_eco,excepted_endpoints,0
str_channel_eco,exceptions,5
str_channel_eco,hold_slack_ns,0.001852
str_channel_eco,period_ns,0.90909
str_channel_eco,power_mw,116.151
str_channel_eco,setup_slack_ns,0.001798
str_channel_eco,synth_cells,78713
str_channel_eco,timed_endpoints,36558
str_channel_eco,wire_length_um,428590
