# Placed timing at SS with the grade's derates and uncertainty, and area

source [file join [file dirname [info script]] setup.tcl]
set stage report
read_libraries
read_db [stage_db [lindex $stages end]]
read_constraints

set_wire_rc -clock -layer M5
estimate_parasitics -placement

set summary [file join $report_dir placed_timing.txt]
set out [open $summary w]
puts $out "level $level, stage [lindex $stages end], corner $corner_tag, clocks ideal, wires estimated from placement"
close $out
report_worst_slack -max -digits 1 >> $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_design_area >> $summary
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir placed_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $report_dir placed_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir placed_limits.txt]
