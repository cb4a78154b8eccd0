set design_name str_channel
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# the first flavour gives flops, ties and clock buffers
set vt_flavours {LVT RVT SLVT}
set vt_tags {L R SL}
set slvt_share_max 0.35

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc corner_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# the macros have a typical view only, and every corner reads it
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# corners
set corners {ss SS ff FF}
set slow_corner ss
set fast_corner ff

# cells kept out
# scan flops come in only by the swap, and DFFHQx4 has no scan twin
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_* DFFLQx4_*}
set dont_use_synth [concat $dont_use_place SDFH*]

set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L

# synthesis
# 909 ps less 5% for on-chip variation and the 27 ps setup uncertainty
set synth_period_ps 840
set driver_load_ff 3.9

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

set threads 7
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set threads $::env(THREADS)
}

set build_dir $project_dir/build/$design_name
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir
