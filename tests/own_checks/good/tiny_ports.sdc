# Small top of the self-test with its port budgets on port_clock, functional
# mode (ps, fF): the flat timing check gives the reference pin
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift and test mode are held off in functional use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/port_clock.sdc
set outside [port_clock clk 740.7]
set_input_delay {*}$outside -max 100 [get_ports {enable d scan_in*}]
set_input_delay {*}$outside -min 60 [get_ports {enable d scan_in*}]
set_output_delay {*}$outside -max 100 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

source [file join $::env(GRADE_DIR) grade.sdc]
