# Abstract and timing views of the core for the top, one corner a session,
# from the routed core on extracted wires or from the placed core on estimates

set view_source [expr {[info exists ::env(PNR_VIEW_SOURCE)] ? $::env(PNR_VIEW_SOURCE) : "routed"}]
if {$view_source ni {routed placed}} {
  error "PNR_VIEW_SOURCE is '$view_source', not routed or placed"
}
set view_setup [expr {$view_source eq "routed" ? "route_setup.tcl" : "setup.tcl"}]
source [file join [file dirname [info script]] .. common $view_setup]
set view_dir [file join $build_dir $level views]
file mkdir $view_dir

read_libraries
read_db [stage_db [lindex $stages end]]

# A driving cell on the clock port would be counted into every arc of the
# model, so the views are written from the SDC with the port drivers left out.
# The top times the core in both modes from the same views, so the scan
# inputs, which functional use leaves false, are timed here: the views then
# hold their setup and hold arcs, which shift mode at the top needs.
set ::grade_corner [dict get {SS slow TT typical FF fast} $corner_tag]
set ::env(VIEWS_WITHOUT_DRIVERS) 1
set ::env(VIEWS_WITH_SCAN_INPUTS) 1
read_constraints

if {$view_source eq "routed"} {
  set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
  extract_parasitics -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set corner_name [string tolower $corner_tag]
write_timing_model -library_name ${level}_$corner_name [file join $view_dir ${level}_$corner_name.lib]
if {$corner_tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
}
