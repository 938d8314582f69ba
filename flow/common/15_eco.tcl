# ECO round on the routed layout in functional mode: timing on extracted
# wires, and where setup, hold or a limit fails, repair with incremental routing

source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
open_previous
routing_layers
keep_trunk_layers

# A level may ask for more rounds (eco_rounds in its config.tcl), each on the
# wires of the one before; they end once nothing fails.
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
# ... and margins of its own (eco_setup_margin and eco_hold_margin, ps; 5 by
# default)
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5}]
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 5}]
for {set round 1} {$round <= $rounds} {incr round} {
  if {![eco_round [env_or PNR_ECO_SETUP_MARGIN $setup_margin] [env_or PNR_ECO_HOLD_MARGIN $hold_margin]]} {
    break
  }
}
save_stage
