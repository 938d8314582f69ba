# rme_core, scan shift (ps, fF)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_clock.sdc]

# clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift holds scan enable and test mode at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
source [file join [file dirname [info script]] drive_load.sdc]

# every port at 3 ns
set outside [port_clock clk $clk_period]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

source [file join [file dirname [info script]] grade.sdc]
