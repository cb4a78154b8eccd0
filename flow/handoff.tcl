source [file join [file dirname [info script]] plan.tcl]

set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $view_db
set_thread_count $threads

# netlist for timing and simulation, as the finish stage writes it
write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/$design_name.v

# netlist for the top's LVS, with every physical cell and the supplies
write_verilog -include_pwr_gnd $view_dir/$design_name.lvs.v

write_def $view_dir/$design_name.def
