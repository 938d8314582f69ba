# Grade derates and transition limits, from the file that flow/grade.tcl writes
if {[info exists ::env(GRADE_DIR)]} {
  set grade_dir $::env(GRADE_DIR)
} else {
  set grade_dir build/grade
}
source [file join $grade_dir grade.sdc]
