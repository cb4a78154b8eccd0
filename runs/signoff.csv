name,figure,value
str_channel,bench_cycles_per_symbol,34
str_channel,cell_area_um2,11555.4
str_channel,core_area_um2,25985.5
str_channel,die_area_um2,27098.3
str_channel,excepted_endpoints,0
str_channel,exceptions,5
str_channel,hold_slack_ns,0.004037
str_channel,period_ns,0.90909
str_channel,power_mw,116.444
str_channel,setup_slack_ns,0.007063
str_channel,synth_cells,78807
str_channel,timed_endpoints,36728
str_channel,wire_length_um,435083
str_channel_1200,bench_cycles_per_symbol,34
str_channel_1200,cell_area_um2,11723.2
str_channel_1200,core_area_um2,25985.5
str_channel_1200,die_area_um2,27098.3
str_channel_1200,excepted_endpoints,0
str_channel_1200,exceptions,5
str_channel_1200,hold_slack_ns,0.004014
str_channel_1200,period_ns,0.83333
str_channel_1200,power_mw,129.13
str_channel_1200,setup_slack_ns,0.002223
str_channel_1200,synth_cells,78733
str_channel_1200,timed_endpoints,36728
str_channel_1200,wire_length_um,426406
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
