# Top power grid: rails, M5 straps for the top's own cells, M8 and M9 over the
# whole die, and M7 stacks down to the cores' M6 supply pins

source [file join [file dirname [info script]] .. common setup.tcl]
open_previous

supply_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.24 -pitch 6.48 -offset 1.2
# M9 at half the pitch of M8: in the static analysis each core draws its
# current where its supply pins meet its middle, and most of the drop lay in
# the spread from there up through M8 to M9. M8 itself is denser over the
# cores only (below), since each further strap over the top's own logic
# brings stacks down to M5 that take M6 and M7 from the links.
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
# The stacks from M5 to M8 keep to seven cuts a layer: their M6 pads stay
# under the 0.64 um that M6 allows, and each V7 has its M7 enclosure at the
# ends of the column, where the V6 and V7 columns have the same length.
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Cores: their supply pins are M6 straps, parallel to M8, so short M7 straps
# over each core carry the stacks. V6 cuts need the wider pitch. A core's
# current is drawn at the middle of its supply pins in the IR analysis of
# the top, so a band of core_middle_pairs pairs of M7 straps fills the gap
# between the two regular pairs around each core's middle, starting one
# spacing after the regular power strap; M7 may be no wider than 0.64 um, so
# the band is made of plain straps. M8 straps at core_m8_pitch lie over each
# core, on the same tracks as the top's M8 pattern, which a grid of a row of
# cores places from its own origin: one grid for each row.
set core_width [expr {[[[ord::get_db] findMaster rme_core] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set regular_power [expr {2.0 + 12.8 * floor(($core_width / 2.0 - 2.0) / 12.8) + 1.088}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y0 [[[ord::get_db_block] getCoreArea] yMin]
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rme_core"} continue
  dict lappend rows [lindex [$inst getOrigin] 1] [$inst getName]
}
set row_index 0
dict for {row_y names} $rows {
  set grid core_grid_$row_index
  incr row_index
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $names
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 12.8 -offset 2.0
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 \
    -offset [expr {$regular_power + 1.088}] -starts_with GROUND -number_of_straps $core_middle_pairs
  set m8_offset [expr {fmod(4.0 + ($core_y0 - $row_y) / double($dbu), $core_m8_pitch)}]
  if {$m8_offset < 0} { set m8_offset [expr {$m8_offset + $core_m8_pitch}] }
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.6 -pitch $core_m8_pitch -offset $m8_offset
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# SRAM supply bars on M4, crossed by the M5 straps
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo 0.5
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# No top signal or clock over a core: its repeaters could not stand there.
# The supply stacks above are special wiring and keep their place. On M7 a
# window of clock_pin_window um a side is left over the core's clk pin on
# M6, whose via from the trunk on M7 otherwise overlapped the blockage
# (four router shorts, one at each core's pin).
set block [ord::get_db_block]
foreach name {u_core0 u_core1 u_core2 u_core3} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set half [expr {round($clock_pin_window * $dbu / 2)}]
  set wx0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $half}]
  set wx1 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + $half}]
  set wy0 [expr {[$box yMax] - 2 * $half}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$layer ne "M7"} {
      odb::dbObstruction_create $block $tech_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      continue
    }
    odb::dbObstruction_create $block $tech_layer [$box xMin] [$box yMin] $wx0 [$box yMax]
    odb::dbObstruction_create $block $tech_layer $wx1 [$box yMin] [$box xMax] [$box yMax]
    odb::dbObstruction_create $block $tech_layer $wx0 [$box yMin] $wx1 $wy0
  }
}
save_stage
