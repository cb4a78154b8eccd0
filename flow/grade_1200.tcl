# read after setup.tcl and again after plan.tcl, so each value is set
# outright from nothing that plan.tcl sets

# constraints
set sdc_func $project_dir/constraints/str_channel_1200.func.sdc
set sdc_shift $project_dir/constraints/str_channel_1200.shift.sdc
set sdc_flow $project_dir/constraints/str_channel_1200.flow.sdc

# synthesis
# 833 ps less 5% for on-chip variation and the 25 ps setup uncertainty
set synth_period_ps 765

# thresholds
# Synthesis maps logic to LVT and SLVT only, since the release's mapping left
# three quarters of its cells in RVT, its worst path among them. Repair may
# still choose RVT, so hold buffers keep the slower cells.
set dont_use_synth [concat $dont_use_place SDFH* *_ASAP7_75t_R]
