# First global placement, timing driven; the scan chains are stitched from it

source [file join [file dirname [info script]] setup.tcl]
open_previous

set_wire_rc -clock -layer M5
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
report_design_area

release_fenced_buffers

# The legalizer treats a partial blockage as a full one and would empty the
# channels, so they serve global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
save_stage
