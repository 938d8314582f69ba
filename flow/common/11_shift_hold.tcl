# Hold of the scan paths in shift, before routing. Functional use leaves
# scan_in false, so only this mode sees the hold of each chain's first flop
# behind its port.

source [file join [file dirname [info script]] route_setup.tcl]
set ::env(PNR_SDC) [file join $root_dir constraints $level.shift.sdc]
open_previous
routing_layers

# The functional data pins had their hold repaired in the functional stage,
# where setup bounds it, so here only the scan paths count.
set_false_path -hold -to [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"]

estimate_placed
report_summary before
repair_timing -hold -hold_margin [env_or PNR_HOLD_MARGIN 15]
repair_limits 10

detailed_placement
estimate_placed
report_summary timing
save_stage
