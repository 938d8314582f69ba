# Legal placement, a last repair of the limits and a placement check

source [file join [file dirname [info script]] setup.tcl]
open_previous

release_fenced_buffers
detailed_placement

# Legalizing in the crowded channels moves drivers off their buffers, so the
# limits are repaired once more on the legal placement.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
improve_placement
check_placement -verbose -report_file_name [file join $report_dir placement_faults.txt]
report_design_area
save_stage
