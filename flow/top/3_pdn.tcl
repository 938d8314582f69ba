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
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 4.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Cores: their supply pins are M6 straps, parallel to M8, so short M7 straps
# over each core carry the stacks. V6 cuts need the wider pitch.
define_pdn_grid -name core_grid -voltage_domains CORE -macro -cells rme_core
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 12.8 -offset 2.0
# A core's current is drawn at the middle of its supply pins in the IR
# analysis of the top, so a wide pair of M7 straps meets each core's M6 pins
# there: with the nearest M7 strap 3.6 um from the middle, the M6 pins
# between them carried the drop to 5.9% at the cores.
set core_width [expr {[[[ord::get_db] findMaster rme_core] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core_grid -layer M7 -width $core_middle_strap -spacing 0.544 -pitch $core_width \
  -offset [expr {$core_width / 2.0 - $core_middle_strap - 0.272}]
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}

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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
