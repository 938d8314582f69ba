# Buffer and size for slew, load and fanout, scan enable and long wires
# included, then a first setup repair on the placed wires

source [file join [file dirname [info script]] setup.tcl]
open_previous

set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
report_worst_slack -max -digits 1
if {[env_or PNR_REPAIR_TIMING 1]} {
  repair_timing -setup -skip_pin_swap

  # the setup repair takes buffers out of long wires, so the limits again
  repair_design -slew_margin 10 -cap_margin 10
  report_worst_slack -max -digits 1
}
report_design_area
save_stage
