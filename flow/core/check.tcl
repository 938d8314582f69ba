# Core floorplan rules, sourced by the floorplan check

proc near {a b} {
  return [expr {abs($a - $b) < 0.1}]
}

# outline
if {![near [expr {$dx1 - $dx0}] $die_width] || ![near [expr {$dy1 - $dy0}] $die_height]} {
  fault "die is [expr {$dx1 - $dx0}] x [expr {$dy1 - $dy0}] um, not $die_width x $die_height"
}
if {abs(($dx1 - $dx0) / ($dy1 - $dy0) - 1.5) > 0.03} {
  fault "die is not 3:2"
}

proc orient {name} {
  return [[[ord::get_db_block] findInst $name] getOrient]
}

# gap in front of a macro's pin edge, to the next macro or the core edge
proc pin_clearance {name} {
  lassign [macro_box $name] x0 y0 x1 y1
  lassign [core_box] cx0 cy0 cx1 cy1
  set west [expr {[orient $name] in {R0 MX}}]
  set gap [expr {$west ? $x0 - $cx0 : $cx1 - $x1}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq $name} {
      continue
    }
    lassign [macro_box [$inst getName]] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$west && $ox1 <= $x0} {
      set gap [expr {min($gap, $x0 - $ox1)}]
    } elseif {!$west && $ox0 >= $x1} {
      set gap [expr {min($gap, $ox0 - $x1)}]
    }
  }
  return $gap
}

set hash_banks [find_macros fakeram_256x128 u_encoder]
set occupancy [find_macros fakeram_256x128 u_stepper]
set ray_state [find_macros fakeram7_64x256 u_stepper]
set weights [find_macros fakeram7_64x256 u_mlp]
set pixel_state [find_macros fakeregfile_64x64 u_compositor]
foreach {names count what} [list $hash_banks 8 "hash banks" $occupancy 1 "occupancy SRAM" \
                              $ray_state 1 "ray state SRAM" $weights 2 "weight SRAMs" $pixel_state 1 "register file"] {
  if {[llength $names] != $count} {
    fault "$count $what expected, [llength $names] found"
  }
}
if {[llength $macros] != 13} {
  fault "13 macros expected, [llength $macros] found"
}

# every pin edge looks into a channel with room for tapped rows
set least_channel [expr {14.0 + 2 * $macro_row_halo_x}]
foreach inst $macros {
  set name [$inst getName]
  if {[pin_clearance $name] < $least_channel} {
    fault [format "pin edge of %s faces only %.2f um" $name [pin_clearance $name]]
  }
}

# south row: occupancy at the west, then facing pairs of hash banks
set row {}
foreach name [concat $occupancy $hash_banks] {
  lassign [macro_box $name] x0 y0
  if {![near $y0 $cy0]} {
    fault "$name is not on the south edge"
  }
  lappend row [list $name $x0]
}
set row [lsort -real -index 1 $row]
if {[lindex $row 0 0] ne [lindex $occupancy 0] || ![near [lindex $row 0 1] $cx0]} {
  fault "the occupancy SRAM does not start the row at the west edge"
}
set expected {MY}
foreach pair {0 1 2 3} {
  lappend expected MY R0
}
foreach entry $row want $expected {
  if {[orient [lindex $entry 0]] ne $want} {
    fault "[lindex $entry 0] is [orient [lindex $entry 0]], not $want"
  }
}

# stepper state at the west, weights in the east as a facing pair, register
# file between the ports and the MLP
lassign [macro_box [lindex $ray_state 0]] x0 y0 x1 y1
if {![near $x0 $cx0] || [orient [lindex $ray_state 0]] ne "MY"} {
  fault "the ray state SRAM is not at the west edge facing east"
}
set weight_orients {}
foreach name $weights {
  lassign [macro_box $name] x0 y0 x1 y1
  if {$x0 < $cx0 + 0.6 * ($cx1 - $cx0)} {
    fault "$name is not in the east"
  }
  lappend weight_orients [orient $name]
}
if {[lsort $weight_orients] ne {MY R0}} {
  fault "the weight SRAMs are not a facing pair"
}
lassign [macro_box [lindex $pixel_state 0]] x0 y0 x1 y1
set weight_west [tcl::mathfunc::min {*}[lmap name $weights {lindex [macro_box $name] 0}]]
if {$x0 < [lindex $pin_span 1] || $x1 > $weight_west || ![near $y1 $cy1]} {
  fault "the register file is not on the north edge between the ports and the MLP"
}

# ports: signals in the western span of the north edge, clock on its layer,
# supplies on M6
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] px0 py0 px1 py1
      if {$type in {POWER GROUND}} {
        if {$layer ne "M6"} {
          fault "supply pin $name is on $layer"
        }
        continue
      }
      if {$py1 < $dy1 - 0.01} {
        fault "pin $name is not on the north edge"
      } elseif {$px0 < [lindex $pin_span 0] - 0.01 || $px1 > [lindex $pin_span 1] + 0.01} {
        fault [format "pin %s at x %.2f is outside the port span" $name $px0]
      }
      if {$name eq "clk" && $layer ne $clock_pin_layer} {
        fault "clk is on $layer, not $clock_pin_layer"
      }
    }
  }
}
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] eq "NULL"} {
    fault "no $supply pin"
  }
}
