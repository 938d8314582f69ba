# Reference for port budgets
# Budgets count from the registers' mean clock arrival. Synthesis counts port
# delays on a real clock from its source, with its own estimate of the tree,
# so there they go on a virtual clock of the same period instead.
proc port_clock {clock period} {
  if {![info exists ::synthesis_port_clocks]} {
    return [at_mean_arrival $clock]
  }
  set name ${clock}_ports
  if {![llength [get_clocks -quiet $name]]} {
    create_clock -name $name -period $period
  }
  return [list -clock $name]
}
