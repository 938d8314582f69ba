# Memory supply bars (M4, from the memories' LEF) and the supply vias onto
# them (M4 landing boxes) of a routed core, in nm, for the pad study
source [file join [file dirname [info script]] .. .. flow common route_setup.tcl]
read_libraries
read_db $env(PAD_STUDY_DB)
set block [ord::get_db_block]
set out [open $env(PAD_STUDY_OUT) w]
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend memories [$inst getBBox]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "pad study: memory [$inst getName] in orientation $orient"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        if {$orient eq "R0"} {
          set x0 [expr {$x + [$box xMin]}]
          set x1 [expr {$x + [$box xMax]}]
        } else {
          set x0 [expr {$x + [$master getWidth] - [$box xMax]}]
          set x1 [expr {$x + [$master getWidth] - [$box xMin]}]
        }
        puts $out "bar $x0 [expr {$y + [$box yMin]}] $x1 [expr {$y + [$box yMax]}]"
      }
    }
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach memory $memories {
        if {[$box xMin] >= [$memory xMin] && [$box xMax] <= [$memory xMax]
            && [$box yMin] >= [$memory yMin] && [$box yMax] <= [$memory yMax]} {
          puts $out "via [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          break
        }
      }
    }
  }
}
close $out
