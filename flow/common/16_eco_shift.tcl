# ECO round in scan shift at SS. Functional use leaves scan_in false, so only
# this mode sees the hold of each chain's first flop behind its port; the
# next stage times the same paths at FF.

source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
set ::env(PNR_SDC) [file join $root_dir constraints $level.shift.sdc]
open_previous
routing_layers
keep_trunk_layers

shift_eco_round [env_or PNR_ECO_HOLD_MARGIN [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 5}]]
save_stage
