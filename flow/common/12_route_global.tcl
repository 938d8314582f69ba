# Global routing, antenna repair and timing on the global routes

source [file join [file dirname [info script]] route_setup.tcl]
open_previous
routing_layers
keep_trunk_layers

# Capacity cuts by layer, from the congestion map: M1 is mostly cell pins,
# and M2 and M3 carry the pin access under the crowded channels. At 0.15 on
# the upper layers two gcell edges overflowed on M4 and M6 at the core's
# north edge, where the gated clock trees of the compositor meet the ports.
foreach {layers share} [env_or PNR_LAYER_ADJUSTMENTS {M1 0.5 M2 0.3 M3 0.25 M4-M7 0.1}] {
  lassign [split $layers -] low high
  set top [lindex $signal_layers 1]
  if {[string range $low 1 end] > [string range $top 1 end]} {
    continue
  }
  if {$high ne "" && [string range $high 1 end] > [string range $top 1 end]} {
    set high $top
  }
  set_global_routing_layer_adjustment [expr {$high eq "" ? $low : "$low-$high"}] $share
}

global_route -verbose -congestion_iterations 100 \
  -congestion_report_file [file join $report_dir global_route_congestion.rpt]
estimate_parasitics -global_routing
report_summary routed

# last setup and hold repair on the global routes, whose nets are then routed again
global_route -start_incremental
repair_timing -setup -setup_margin [env_or PNR_SETUP_MARGIN 5] -skip_pin_swap
repair_timing -hold -hold_margin [env_or PNR_HOLD_MARGIN 15]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir global_route_congestion_repaired.rpt]

# ASAP7 has no antenna rules; the repair stays for kits that have them
repair_antennas -ratio_margin 20
check_antennas -report_file [file join $report_dir global_route_antennas.txt]

estimate_parasitics -global_routing
report_summary repaired
save_stage
