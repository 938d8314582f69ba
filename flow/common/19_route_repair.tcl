# Last routing repairs on the routed layout (repair_routes)

source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
open_previous
routing_layers
keep_trunk_layers
repair_routes

set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
report_summary repaired
save_stage
