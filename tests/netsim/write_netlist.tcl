read_db $::env(NETSIM_DB)
write_verilog $::env(NETSIM_VERILOG)
