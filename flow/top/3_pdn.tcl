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
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 4.0
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 4.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Cores: their supply pins are M6 straps, parallel to M8, so short M7 straps
# over each core carry the stacks. V6 cuts need the wider pitch.
define_pdn_grid -name core_grid -voltage_domains CORE -macro -cells rme_core
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 12.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}

# SRAM supply bars on M4, crossed by the M5 straps
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo 0.5
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# No top signal or clock over a core: its repeaters could not stand there.
# The supply stacks above are special wiring and keep their place.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {u_core0 u_core1 u_core2 u_core3} {
  set box [[$block findInst $name] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
save_stage
