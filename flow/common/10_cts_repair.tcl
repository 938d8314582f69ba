# Timing repair behind the tree: the SDC is read again with the tree built,
# so the port budgets count from the registers' mean clock arrival

source [file join [file dirname [info script]] route_setup.tcl]
open_previous
routing_layers

# Sign-off wants a buffer at every port that switches.
buffer_bare_ports
supply_connect
detailed_placement

estimate_placed
report_summary before
repair_limits 10

# margins for what routing adds
set setup_margin [env_or PNR_SETUP_MARGIN 5]
set hold_margin [env_or PNR_HOLD_MARGIN 15]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_limits 10

detailed_placement
estimate_placed
check_placement -verbose -report_file_name [file join $report_dir cts_placement_faults.txt]
report_summary timing
save_stage
