# Core power grid: M1/M2 rails, M5 vertical and M6 horizontal straps, pins on M6

source [file join [file dirname [info script]] .. common setup.tcl]
open_previous

supply_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.216 -spacing 0.24 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.352 -pitch 6.4 -offset 1.2
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# SRAM supply pins are M4 bars. Denser M5 straps over each macro cross them,
# so that a narrow macro such as the register file gets several feeds.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo 0.5
add_pdn_stripe -grid sram_grid -layer M5 -width 0.216 -spacing 0.24 -pitch 1.44 -offset 0.6
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen
save_stage
