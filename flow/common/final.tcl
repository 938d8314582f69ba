# Routed level: final DEF and netlist, rule check, trunk layers and timing

source [file join [file dirname [info script]] route_setup.tcl]
read_libraries
read_db [stage_db [lindex $stages end]]
set ::grade_corner [dict get {SS slow TT typical FF fast} $corner_tag]
read_constraints

# layout and checks once, timing at every corner
if {$corner_tag eq "SS"} {
  write_def [file join $pnr_dir final.def]
  write_verilog -remove_cells {FILLER* TAPCELL*} [file join $pnr_dir final.v]
  detailed_route -check_only -output_drc [file join $report_dir final_drc.rpt]
  source [file join $flow_dir common trunk_check.tcl]
}

set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
set corner_name [string tolower $corner_tag]
report_summary $corner_name
# spread of the late clock arrival over the registers, SRAMs and clock
# gates left out
set late {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend late $arrival
  }
}
set out [open [file join $report_dir final_$corner_name.txt] a]
puts $out [format "register clock arrival: %d pins, %.1f to %.1f, spread %.1f" [llength $late] \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
  [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
close $out

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir final_setup_paths_$corner_name.txt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 \
  > [file join $report_dir final_hold_paths_$corner_name.txt]
