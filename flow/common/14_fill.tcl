# Filler cells in every gap of the rows, joined to the supplies

source [file join [file dirname [info script]] route_setup.tcl]
open_previous

# Fillers only: decap cells placed after routing can break spacing to wires.
place_fillers
check_placement -verbose -report_file_name [file join $report_dir fill_placement_faults.txt]
save_stage
