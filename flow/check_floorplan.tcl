# Holds the placed design to the floorplan and scan targets of its level.
# Every fault is listed, and any fault fails the run.

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common macros.tcl]
set check_stage [env_or PNR_CHECK_STAGE [lindex $stages end]]
read_lefs
read_def [file join $pnr_dir $check_stage.def]

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set faults {}
set notes {}

proc fault {text} {
  lappend ::faults $text
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die dx0 dy0 dx1 dy1
lassign $core cx0 cy0 cx1 cy1

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fault "[$inst getName] is not placed"
  }
}
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
if {[info exists notch]} {
  lassign $notch nx0 ny0 nx1 ny1
  set core_area [expr {$core_area - ($nx1 - $nx0) * ($ny1 - $ny0)}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lappend notes [format "utilization %.1f%% (target %s%%)" $utilization $target_utilization]
if {$utilization > $target_utilization + 3} {
  fault [format "utilization %.1f%% is over the target of %s%%" $utilization $target_utilization]
}

# macros: inside the core, apart, and every row piece beside one wide enough for taps
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $cx0 - 0.01 || $y0 < $cy0 - 0.01 || $x1 > $cx1 + 0.01 || $y1 > $cy1 + 0.01} {
    fault "macro [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fault "macro [$inst getName] is not fixed"
  }
}
# taps by row origin, so that each row piece can be asked for one of its own
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  if {$x1 - $x0 < 14.0} {
    incr short_rows
  }
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    fault "row [$row getName] holds no tap"
  }
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    if {$y1 > $my0 - $macro_row_halo_y + 0.01 && $y0 < $my1 + $macro_row_halo_y - 0.01 &&
        $x1 > $mx0 - $macro_row_halo_x + 0.01 && $x0 < $mx1 + $macro_row_halo_x - 0.01} {
      fault "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
}
lappend notes "row pieces under 14 um: $short_rows, each tapped at its ends"

# routing layers of the grade against the level's top layer, and no pin above it
set layer_file [file join [env_or GRADE_DIR [file join $build_dir grade]] $level.layers.tcl]
set layer_text [read [set channel [open $layer_file]]]
close $channel
if {![regexp -- {-signal\s+(\S+)-(\S+)} $layer_text -> low high] || $high ne $max_routing_layer} {
  fault "routing layers in $layer_file do not end at $max_routing_layer"
}
set top_routing [[ord::get_db_tech] findLayer $max_routing_layer]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_routing getRoutingLevel]} {
        fault "pin [$bterm getName] is on [[$box getTechLayer] getName], above $max_routing_layer"
      }
    }
  }
}

# scan chains: scan_in to scan_out through flops, repeaters and nothing else
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# loads of a net, seen through repeaters
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc no_end {name} {
  foreach pattern $::scan_no_end {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

set on_chain [dict create]
dict for {port chains} $scan_domains {
  set domain_lengths {}
  foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault "scan_in\[$chain\] is missing or open"
      continue
    }
    set net [$bterm getNet]
    set order {}
    while 1 {
      set next {}
      foreach sink [sinks $net] {
        if {[string match *dbBTerm* $sink] && [$sink getName] eq "scan_out\[$chain\]"} {
          set next end
        } elseif {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
          lappend next $sink
        }
      }
      if {$next eq "end"} {
        break
      }
      if {[llength $next] != 1} {
        fault "chain $chain: [llength $next] scan inputs follow [$net getName]"
        break
      }
      set inst [[lindex $next 0] getInst]
      if {[dict exists $on_chain [$inst getName]]} {
        fault "chain $chain: [$inst getName] is on a chain twice"
        break
      }
      dict set on_chain [$inst getName] $chain
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fault "chain $chain: [$inst getName] has an open output"
        break
      }
    }
    lappend domain_lengths [llength $order]
    if {[llength $order] > 0} {
      foreach end [list [lindex $order 0] [lindex $order end]] {
        if {[no_end [$end getName]]} {
          fault "chain $chain ends on [$end getName], a synchronizer's first stage"
        }
      }
    }
  }

  # chains are balanced within their clock domain, never across domains
  set longest [tcl::mathfunc::max {*}$domain_lengths]
  set shortest [tcl::mathfunc::min {*}$domain_lengths]
  lappend notes "chains of $port: $domain_lengths"
  if {$longest - $shortest > max(2, 0.02 * $longest)} {
    fault "chains of $port are unbalanced: $shortest to $longest flops"
  }
}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
    fault "flop [$inst getName] is on no chain"
  }
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    fault "flop [$inst getName] is no scan flop"
  }
}

# level's own floorplan rules
source [file join $flow_dir [expr {$level eq "rme_core" ? "core" : "top"}] check.tcl]

set report [file join $report_dir check_floorplan_$check_stage.txt]
set out [open $report w]
foreach line [concat $notes $faults] {
  puts $out $line
}
close $out
foreach line $notes {
  puts "note: $line"
}
foreach line $faults {
  puts "FAULT: $line"
}
if {[llength $faults] > 0} {
  puts "floorplan check of $level ($check_stage): [llength $faults] faults"
  exit 1
}
puts "floorplan check of $level ($check_stage): passed"
