source [file join [file dirname [info script]] setup.tcl]
yosys -import

set rtl_files {}
foreach name $::env(RTL_FILES) {
  lappend rtl_files [file join $project_dir $name]
}
set slow_libs [concat [corner_libs SS] $macro_libs]

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design_name]
if {[info exists ::env(RTL_INCLUDE)]} {
  foreach dir $::env(RTL_INCLUDE) {
    lappend slang_args -I[file join $project_dir $dir]
  }
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# arrays of registers become registers at once, each named by its element, so
# that the netlist matches the RTL register by register; left to the memory
# passes, neighbouring elements are merged into wider words and renamed
yosys proc
yosys memory_map
opt_clean

# cells placed by hand in the RTL stay as written
setattr -set keep 1 t:*_ASAP7_75t_*

# keep on a register's output wire marks a copy made for fanout; the register
# itself needs keep too, or the copies merge with each other and with any
# equal register elsewhere
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# generic gates per unit, before flattening
synth -top $design_name -run :fine
design -save coarse
techmap
opt -fast
tee -q -o $report_dir/synth_units.txt stat
design -load coarse

flatten
synth -top $design_name -run coarse:fine
# parallel-prefix carries, since ABC reshapes a ripple chain only so far
synth -top $design_name -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# flops keep the name of the register bit they hold
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge

set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
set sequential_lib [lsearch -inline [corner_libs SS] *SEQ_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load $driver_load_ff"
close $handle

set liberty_args {}
foreach lib [corner_libs SS] {
  lappend liberty_args -liberty $lib
}
set abc_args [list -constr $constraint_file {*}$liberty_args {*}$dont_use_args]

# abc sees neither flops nor wires, so it gets the period less a scan flop's
# clock to output and setup times and 100 ps for wires
set abc_margin_ps 190

# the macros' read data comes about 175 ps after a flop's output would
set macro_read_ps 175

# divided clock units
set divided_units {
  2 {u_phy_capture u_correlator u_peak_search}
  4 {u_pilot_est}
}

# One abc run over the whole design takes its slowest path, on a divided
# clock, as the delay target and turns the core adders into ripple chains to
# save area. So the logic of each clock is mapped on its own, and logic that
# two clocks share goes with the faster. The cells after the macros' read
# ports get a target shorter by the read time.
set multiples {}
set divided_sinks {}
foreach {multiple units} $divided_units {
  set patterns {}
  foreach unit $units {
    lappend patterns c:$unit.*
  }
  set unions [lrepeat [expr {[llength $units] - 1}] %u]
  select -set sinks_$multiple {*}$patterns {*}$unions t:*_ASAP7_75t_* %i
  if {[lindex [tee -q -s result.string select -count @sinks_$multiple] 0] == 0} {
    error "no flops in $units"
  }
  lappend multiples $multiple
  lappend divided_sinks @sinks_$multiple %d
}

# %cie stops at mapped cells, so cones start one step before them
select -set faster t:*_ASAP7_75t_* t:fakeregfile_* %u {*}$divided_sinks o:* %u %ci1 %cie*
foreach multiple $multiples {
  select -set cone_$multiple @sinks_$multiple %ci1 %cie* @faster %d
  select -set faster @faster @cone_$multiple %u
}
select -set late t:fakeregfile_* %co1 %coe*

# mapping per clock
abc -D [expr {$synth_period_ps - $abc_margin_ps - $macro_read_ps}] {*}$abc_args @late
foreach multiple $multiples {
  abc -D [expr {$multiple * $synth_period_ps - $abc_margin_ps}] {*}$abc_args @cone_$multiple
}
abc -D [expr {$synth_period_ps - $abc_margin_ps}] {*}$abc_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

tee -q -o $report_dir/synth_check.txt check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

# the requirements cap the share of SLVT cells
set slvt [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_SL] 0]
set mapped [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set share [expr {double($slvt) / $mapped}]
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $mapped [expr {100 * $share}]]
if {$share > $slvt_share_max} {
  error "SLVT share above [expr {100 * $slvt_share_max}]%"
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
