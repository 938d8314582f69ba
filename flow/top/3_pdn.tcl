# Top power grid: rails, M5 straps for the top's own cells, M8 and M9 over the
# whole die, and M7 stacks down to the cores' M6 supply pins.
#
# The static analysis of the top draws each macro's current where its supply
# pins cross the macro's middle: a core's 192 mA on one vertical line, an
# SRAM's on another. M7 to M9 are 0.4 ohm a square there, so every um of
# strap between that line and a bump counts. Over the middle of each macro the
# grid therefore runs a spine on M9, a band of VDD straps west of the middle
# and one of VSS straps east of it, under a double column of bumps (see
# flow/top/bump_sources.py); M8 runs densely over the macros, so that each of
# their supply pins rises to M8 where it is, and M7 stands at the middle.

source [file join [file dirname [info script]] .. common setup.tcl]
open_previous

supply_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]

define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.24 -pitch 6.48 -offset 1.2
# M8 over the top's own logic and its SRAMs: at 19.2 um the SRAMs' current
# climbed their thin M5 straps up to 9.6 um to the next M8, and the cells
# beside the reorder SRAMs had no M8 to the bumps west of them.
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset 4.0

# M9: a spine over the middle of each column of macros, and the regular
# pattern of VSS and VDD pairs between the spines. A core's spine has
# spine_straps straps a rail; an SRAM draws a twentieth of a core's current
# and its spine has sram_spine_straps, so that the top's cells beside it
# keep straps of both rails.
set spines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set count [expr {[$master getName] eq "rme_core" ? $spine_straps : $sram_spine_straps}]
  if {![dict exists $spines $middle] || [dict get $spines $middle] < $count} {
    dict set spines $middle $count
  }
}
set edges [list [expr {$core_x0 - 100.0}]]
foreach middle [lsort -real [dict keys $spines]] {
  set count [dict get $spines $middle]
  set outer [expr {$spine_inner + ($count - 1) * $spine_pitch}]
  add_pdn_stripe -grid top_grid -layer M9 -width $spine_width -spacing [expr {$spine_pitch - $spine_width}] \
    -pitch $spine_pitch -offset [expr {$middle - $outer - $core_x0}] -number_of_straps $count -nets VDD
  add_pdn_stripe -grid top_grid -layer M9 -width $spine_width -spacing [expr {$spine_pitch - $spine_width}] \
    -pitch $spine_pitch -offset [expr {$middle + $spine_inner - $core_x0}] -number_of_straps $count -nets VSS
  lappend edges [expr {$middle - $outer - $spine_clearance}] [expr {$middle + $outer + $spine_clearance}]
}
lappend edges [expr {$core_x1 + 100.0}]
# each regular pair: a VSS strap m9_offset from the core area's edge (plus
# whole pitches) and a VDD strap 3.2 um east of it; the grid cuts the last
# pair at the core area's edge, as it cuts a pattern over the whole die
foreach {from to} $edges {
  set k0 [expr {max(0, int(ceil(($from - $core_x0 - $m9_offset) / $m9_pitch)))}]
  set k1 [expr {int(floor(($to - $core_x0 - $m9_offset - 3.2) / $m9_pitch))}]
  if {$k1 < $k0} continue
  add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch \
    -offset [expr {$m9_offset + $k0 * $m9_pitch}] -number_of_straps [expr {$k1 - $k0 + 1}] -starts_with GROUND
}
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
# The stacks from M5 to M8 keep to seven cuts a layer: their M6 pads stay
# under the 0.64 um that M6 allows, and each V7 has its M7 enclosure at the
# ends of the column, where the V6 and V7 columns have the same length.
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Cores: their supply pins are M6 straps across the whole core, a VSS and a
# VDD pin 0.64 um apart in each period, parallel to M8. M7 straps over each
# core carry the stacks; V6 cuts need the wider pitch. A band of
# core_middle_pairs pairs of M7 straps stands at the middle, its first pair
# one VSS strap ending 64 nm west of the middle and one VDD strap starting
# 64 nm east of it, since the M6 pins are 0.29 um wide and every um of them
# between the middle and a via costs 1.3 ohm. M8 straps over the core take
# the pins' period and phase, found from the core's VSS pins: each VSS strap
# ends just below a VSS pin, and its VDD partner starts just above the VDD
# pin, so that each pin rises to M8 where it lies. The grid's offsets count
# from each instance's lower left corner, so one grid serves all four cores.
set core_master [[ord::get_db] findMaster rme_core]
set core_width [expr {[$core_master getWidth] / double($dbu)}]
set vss_pins {}
foreach mterm [$core_master getMTerms] {
  if {[$mterm getSigType] ne "GROUND"} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        lappend vss_pins [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set vss_pins [lsort -real $vss_pins]
if {[llength $vss_pins] < 2} { error "rme_core has fewer than two VSS pins on M6" }
set pin_period [expr {[lindex $vss_pins 1] - [lindex $vss_pins 0]}]
set m8_offset [expr {fmod([lindex $vss_pins 0] - $core_m8_below, $pin_period)}]
set cores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rme_core"} { lappend cores [$inst getName] }
}
define_pdn_grid -name core_grid -voltage_domains CORE -macro -instances $cores
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 12.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 2.176 \
  -offset [expr {$core_width / 2.0 - 0.336 - 2.176}] -starts_with GROUND -number_of_straps $core_middle_pairs
add_pdn_stripe -grid core_grid -layer M8 -width 2.0 -spacing 1.0 -pitch $pin_period -offset $m8_offset -starts_with GROUND
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM supply bars on M4, crossed by the M5 straps. The top's M8 runs on
# over them: an M8 grid of their own cut the top's M8 straps short on both
# sides, which left the cells between the reorder SRAMs and the notch with
# one VDD strap and no bump.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo 0.5
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# No top signal or clock over a core: its repeaters could not stand there.
# The supply stacks above are special wiring and keep their place. On M7 a
# window of clock_pin_window um a side is left over the core's clk pin on
# M6, whose via from the trunk on M7 otherwise overlapped the blockage
# (four router shorts, one at each core's pin).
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
