# Detailed routing, with the router's rule check and the clock trunk layers

source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
open_previous
routing_layers
keep_trunk_layers

detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
detailed_route -check_only -output_drc [file join $report_dir route_drc_check.rpt]

save_stage

source [file join $flow_dir common trunk_check.tcl]
