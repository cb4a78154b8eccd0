# A speed grade runs the release's flow scripts. Each time one reads
# setup.tcl or plan.tcl, the grade's settings file is read after it, so the
# grade differs from the release only where that file says, and the
# release's own stage inputs stay unchanged.
foreach name {GRADE GRADE_SCRIPT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade: $name is not set"
  }
}
set grade_file [file join [file dirname [file normalize [info script]]] grade_$::env(GRADE).tcl]
if {![file exists $grade_file]} {
  error "grade: no settings for grade $::env(GRADE) ($grade_file)"
}

proc grade_apply {command code result op} {
  if {$code == 0 && [file tail [lindex $command end]] in {setup.tcl plan.tcl}} {
    uplevel #0 [list source $::grade_file]
  }
}
trace add execution source leave grade_apply
source $::env(GRADE_SCRIPT)
