# Reads a synthesized netlist with the slow libraries and one mode's SDC, and
# reports what the constraints miss.
# Usage: sta -exit flow/check_sdc.tcl   with LEVEL, MODE and NETLIST in the environment

set level $::env(LEVEL)
set mode $::env(MODE)
set netlist $::env(NETLIST)

# libraries, slow corner
set channel [open build/grade/liberty.slow.txt]
foreach path [split [string trim [read $channel]] "\n"] {
    read_liberty $path
}
close $channel
set core_view build/rme_core/views/rme_core_ss.lib
if {$level eq "rme_top" && [file readable $core_view]} {
    read_liberty $core_view
}

read_verilog $netlist
link_design $level

# SDC warnings for names that match nothing are counted from the log
read_sdc constraints/$level.$mode.sdc

puts "=== check_setup $level $mode"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "=== worst slack $level $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "=== checks $level $mode"
report_check_types -max_slew -max_capacitance -violators -format end
