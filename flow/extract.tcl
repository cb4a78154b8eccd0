source [file join [file dirname [info script]] plan.tcl]

set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

read_db $view_db
set_thread_count $threads
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design_name.$corner.spef
