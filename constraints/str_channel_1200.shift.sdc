# shift runs on scan_clk at 10 ns in both products, and no shift budget
# follows the functional clocks, so the release's file serves as it stands
source [file join [file dirname [info script]] str_channel.shift.sdc]
