# ECO round in scan shift. Functional use leaves scan_in false, so only this
# mode sees the hold of each chain's first flop behind its port.

source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
set ::env(PNR_SDC) [file join $root_dir constraints $level.shift.sdc]
open_previous
routing_layers
keep_trunk_layers

# Setup is met by far at the shift clock. The functional data pins had their
# hold repaired in the functional round, where setup bounds it, so here only
# the scan paths count.
set_false_path -hold -to [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"]
eco_round -1000 [env_or PNR_ECO_HOLD_MARGIN [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 5}]]
save_stage
