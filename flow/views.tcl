proc read_libraries {} {
  global corners macro_libs
  # the kit's fast views differ from the slow ones in some arcs
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach lib [concat [corner_libs $tag] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_cell_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_libraries
}

# OpenSTA only warns on an SDC name that matches nothing, so any warning
# while reading the SDC stops the flow
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    error "constraints $sdc not found"
  }
  tee -quiet -variable messages [list read_sdc $sdc]
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $faults] > 0} {
    puts $messages
    error "[llength $faults] warnings reading $sdc"
  }
}

# A net that bears an instance's name reads back from SPEF as that
# instance's pins and loses its parasitics (STA-1652), so any warning while
# reading stops the stage rather than time the nets as unloaded.
proc read_parasitics {spef} {
  tee -quiet -variable messages [list read_spef $spef]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 9] \n]
    error "[llength $warnings] warnings reading [file tail $spef]"
  }
}

proc setup_timing {} {
  global rc_script dont_use_place signal_layers clock_layers threads
  source $rc_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_place
  set_thread_count $threads
}

# setup is worst at the slow corner and hold at the fast one
proc write_timing_reports {stage} {
  global report_dir slow_corner fast_corner
  estimate_parasitics -placement
  set file $report_dir/${stage}_timing.txt
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_checks -path_delay max -scenes $slow_corner -group_path_count 5 \
    -fields {slew capacitance fanout input_pin} -format full_clock_expanded >> $file
  report_checks -path_delay min -scenes $fast_corner -group_path_count 1 >> $file
  report_worst_slack -max
  report_tns -max
}
