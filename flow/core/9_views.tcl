# Abstract and timing view of the placed core for the top, one corner a session

source [file join [file dirname [info script]] .. common setup.tcl]
set view_dir [file join $build_dir $level views]
file mkdir $view_dir

read_libraries
read_db [stage_db [lindex $stages end]]

# A driving cell on a port is counted into every arc of the model, so the view
# is written from the functional constraints with the drivers left out.
set ::grade_corner [dict get {SS slow TT typical FF fast} $corner_tag]
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_wire_rc -clock -layer M5
estimate_parasitics -placement

set corner_name [string tolower $corner_tag]
write_timing_model -library_name ${level}_$corner_name [file join $view_dir ${level}_$corner_name.lib]
if {$corner_tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
}
