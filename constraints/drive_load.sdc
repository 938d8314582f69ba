# Port drivers and loads, every port
# Timing views of a hardened block are written with VIEWS_WITHOUT_DRIVERS set,
# because a driver on the clock port would be counted into every arc.
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
