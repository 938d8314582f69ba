# rme_core, functional mode (ps, fF)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_clock.sdc]

# clock
set clk_period 740.7
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift and test mode are held off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
source [file join [file dirname [info script]] drive_load.sdc]

# Link ports
# Every core port is registered on both sides of the boundary. The top's side
# carries its launch or capture register and the route across the channel, so
# it gets 60% of the period and the core keeps 40% for the short wire between
# its pin cluster and the register next to it.
set outside [port_clock clk $clk_period]
set port_budget [expr {0.6 * $clk_period}]
set link_inputs [get_ports {rst_n ray_valid ray_data* ray_half ray_tag* ray_model load_valid load_data* load_addr* pix_credit cfg_*}]
set link_outputs [get_ports {ray_credit load_credit pix_valid pix_data* pix_tag* pix_model stat_*}]
set_input_delay {*}$outside -max $port_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $port_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan ports
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_in is held at 0 and scan_out is ignored in functional use; shift mode
# times both. The timing views that the top reads serve both modes, so they
# are written with scan_in timed (VIEWS_WITH_SCAN_INPUTS): a false path would
# leave them with no setup or hold arc on the scan inputs, and the top would
# time no path into the chain heads behind them.
if {![info exists ::env(VIEWS_WITH_SCAN_INPUTS)]} {
  set_false_path -from [get_ports scan_in*]
}
set_false_path -to [get_ports scan_out*]

source [file join [file dirname [info script]] grade.sdc]
