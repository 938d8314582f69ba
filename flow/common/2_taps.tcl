# Tap cells in every row piece, rows cut around the macros

source [file join [file dirname [info script]] setup.tcl]
open_previous

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

save_stage
