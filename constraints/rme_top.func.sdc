# rme_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_clock.sdc]

# clocks
set clk_period 740.7
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Scan shift and test mode are held off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
source [file join [file dirname [info script]] drive_load.sdc]

# port budgets
source [file join [file dirname [info script]] rme_top.ports.sdc]

# Asynchronous resets
# rst_n and presetn are asynchronous at the pins and go only to reset
# synchronizers, so they are bounded like a crossing and have no hold check.
# The zero input delay only gives the bound a start in the timer; it is taken
# at the clock port, not at the registers' mean arrival, since the bound
# ignores clock latency.
set reset_ports [get_ports {rst_n presetn}]
set_input_delay 0 -clock clk $reset_ports
set_max_delay 740 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between clk and pclk
# The domains are asynchronous. Toggles go through synchronizers and held
# buses are qualified by them, so each crossing is bounded to one clk period
# without clock latency and needs no hold relation.
set_max_delay 740 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan ports
set outside [port_clock clk $clk_period]
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
# scan ports on the clock of their chain
source [file join [file dirname [info script]] rme_top.scan.tcl]
set clk_scan_in {}
set clk_scan_out {}
foreach chain [concat $core_scan_chains [dict get $scan_domains clk]] {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 300 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 300 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set apb_scan_in {}
set apb_scan_out {}
foreach chain [dict get $scan_domains pclk] {
  lappend apb_scan_in [get_ports "scan_in\[$chain\]"]
  lappend apb_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_outside [port_clock pclk $pclk_period]
set_input_delay {*}$apb_scan_outside -max 300 $apb_scan_in
set_input_delay {*}$apb_scan_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_scan_outside -max 300 $apb_scan_out
set_output_delay {*}$apb_scan_outside -min 0 $apb_scan_out
# scan_in is held at 0 and scan_out is ignored in functional use; shift mode
# times both.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

source [file join [file dirname [info script]] grade.sdc]
