# Hand-off views of a routed level, one corner a session: parasitics at the
# corner, and at the top its timing model and, at SS, its abstract. With a
# mode given, the session writes that mode's constraints as the timer holds
# them instead.

source [file join [file dirname [info script]] route_setup.tcl]
set handoff_dir [file join $build_dir views $level]
file mkdir $handoff_dir

read_libraries
read_db [stage_db [lindex $stages end]]
set ::grade_corner [dict get {SS slow TT typical FF fast} $corner_tag]
set corner_name [string tolower $corner_tag]

set mode [env_or PNR_MODE ""]
if {$mode ne ""} {
  set ::env(PNR_SDC) [file join $root_dir constraints $level.$mode.sdc]
  read_constraints
  write_sdc -no_timestamp [file join $handoff_dir $level.$mode.sdc]
} else {
  # The core's abstract and timing models are those that the top is built on
  # (flow/core/views.tcl). The top's are written here from the constraints
  # without port drivers, since a driver on the clock port would be counted
  # into every arc of the model.
  if {$level eq "rme_top"} {
    set ::env(VIEWS_WITHOUT_DRIVERS) 1
    read_constraints
  }

  # The kit has one set of extraction rules, so the three corners' parasitics
  # carry the same wires; they are written apart so that each corner's
  # timing reads a file of its own.
  set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
  extract_parasitics -for_timing
  write_spef [file join $handoff_dir ${level}_$corner_name.spef]

  if {$level eq "rme_top"} {
    write_timing_model -library_name ${level}_$corner_name [file join $handoff_dir ${level}_$corner_name.lib]
    if {$corner_tag eq "SS"} {
      write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $level.lef]
    }
  }
}
