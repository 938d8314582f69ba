# ECO round in scan shift at FF, where the scan paths' data come soonest.
# The round before times shift at SS alone, one corner a session as sign-off
# does, and the functional FF round after this one leaves scan_in false.

set ::env(PNR_CORNER) FF
source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
set ::grade_corner fast
set ::env(PNR_SDC) [file join $root_dir constraints $level.shift.sdc]
open_previous
routing_layers
keep_trunk_layers

shift_eco_round [env_or PNR_ECO_FF_SHIFT_HOLD_MARGIN [expr {[info exists eco_ff_shift_hold_margin] ? $eco_ff_shift_hold_margin : 5}]]
save_stage
