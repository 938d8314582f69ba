# rme_top, scan shift (ps, fF)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_clock.sdc]

# clocks
# Both clocks come from the tester at 10 ns in phase; each chain stays
# within one clock.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Shift holds scan enable and test mode at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
source [file join [file dirname [info script]] drive_load.sdc]

# every port at 3 ns, APB on pclk. Both reset pins are timed on clk: in test
# mode each drives its resets directly and also reaches the first stage of
# its synchronizer in the other domain, and presetn on pclk missed hold into
# the clk registers, whose tree is some 400 ps later (-212 ps at SS in
# sign-off's shift timing). On clk, both resets meet the earlier pclk tree.
set outside [port_clock clk $shift_period]
set apb_outside [port_clock pclk $shift_period]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set clk_inputs [get_ports {rst_n presetn ray_valid ray_data* load_valid load_data* pix_ready scan_en test_mode}]
set clk_outputs [get_ports {ray_ready load_ready pix_valid pix_data*}]
# scan ports on the clock of their chain
source [file join [file dirname [info script]] rme_top.scan.tcl]
foreach chain [concat $core_scan_chains [dict get $scan_domains clk]] {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
foreach chain [dict get $scan_domains pclk] {
  lappend apb_inputs [get_ports "scan_in\[$chain\]"]
  lappend apb_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings between clk and pclk
# No chain passes from one clock to the other, so the register paths between
# them are the functional crossings, which shift never uses. They keep the
# func bound without clock latency, and the two trees need no hold relation.
# Ports keep their 3 ns budgets: a reset pin reaches both domains in shift.
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set_max_delay 740 -ignore_clock_latency -from $pclk_registers -to $clk_registers
set_max_delay 740 -ignore_clock_latency -from $clk_registers -to $pclk_registers
# no hold check between the two trees
set_false_path -hold -from $pclk_registers -to $clk_registers
set_false_path -hold -from $clk_registers -to $pclk_registers

source [file join [file dirname [info script]] grade.sdc]
