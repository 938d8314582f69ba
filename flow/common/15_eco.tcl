# ECO round on the routed layout in functional mode: timing on extracted
# wires, and where setup, hold or a limit fails, repair with incremental routing

source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
open_previous
routing_layers

eco_round [env_or PNR_ECO_SETUP_MARGIN 5] [env_or PNR_ECO_HOLD_MARGIN 5]
save_stage
