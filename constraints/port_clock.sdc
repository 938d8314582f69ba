# Reference for port budgets
# Budgets count from the registers' mean clock arrival. Synthesis counts port
# delays on a real clock from its source, with its own estimate of the tree,
# so there they go on a virtual clock of the same period instead.
# The flat timing check passes the reference pins that the top's own timing
# chose (port_reference_pins), since the mean over the flat netlists would
# take in the cores' registers.
proc port_clock {clock period} {
  if {[info exists ::port_reference_pins] && [dict exists $::port_reference_pins $clock]} {
    return [list -clock $clock -reference_pin [get_pins [dict get $::port_reference_pins $clock]]]
  }
  if {![info exists ::synthesis_port_clocks]} {
    return [at_mean_arrival $clock]
  }
  set name ${clock}_ports
  if {![llength [get_clocks -quiet $name]]} {
    create_clock -name $name -period $period
  }
  return [list -clock $name]
}
