# Top floorplan rules, sourced by the floorplan check

proc near {a b {tolerance 0.1}} {
  return [expr {abs($a - $b) < $tolerance}]
}

# L-shaped outline
set points [[$block getDieAreaPolygon] getPoints]
set outline_points {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline_points [list [um [$point getX]] [um [$point getY]]]
}
set corners [llength [lsort -unique $outline_points]]
if {$corners != 6} {
  fault "die outline has $corners corners, not the six of an L"
}
if {![near [expr {$dx1 - $dx0}] $die_width] || ![near [expr {$dy1 - $dy0}] $die_height]} {
  fault "die spans [expr {$dx1 - $dx0}] x [expr {$dy1 - $dy0}] um, not $die_width x $die_height"
}
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set inner_corner 0
foreach point $outline_points {
  if {[near [lindex $point 0] $notch_x 0.01] && [near [lindex $point 1] $notch_y 0.01]} {
    set inner_corner 1
  }
}
if {!$inner_corner} {
  fault "the notch's inner corner is not at ($notch_x, $notch_y): $outline_points"
}
if {abs($notch_width / $die_width - 0.40) > 0.02 || abs($notch_height / $die_height - 0.35) > 0.02} {
  fault "the notch is not about 40% of the width and 35% of the height"
}

# cores: 2x2 in R0, u_core0 and u_core1 south, narrow channels, west margin
set boxes {}
foreach name {u_core0 u_core1 u_core2 u_core3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rme_core"} {
    fault "no core instance $name"
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    fault "$name is [$inst getOrient], not R0"
  }
  dict set boxes $name [box_um [$inst getBBox]]
}
if {[dict size $boxes] == 4} {
  lassign [dict get $boxes u_core0] a0 b0 a1 b1
  lassign [dict get $boxes u_core1] c0 d0 c1 d1
  lassign [dict get $boxes u_core2] e0 f0 e1 f1
  lassign [dict get $boxes u_core3] g0 h0 g1 h1
  if {!([near $b0 $d0] && [near $f0 $h0] && [near $a0 $e0] && [near $c0 $g0] && $c0 > $a1 && $f0 > $b1)} {
    fault "the cores are not a 2x2 cluster with u_core0 and u_core1 in the south row"
  }
  foreach {what gap} [list "channel between the columns" [expr {$c0 - $a1}] \
                           "channel between the rows" [expr {$f0 - $b1}]] {
    if {$gap > 12.0 || $gap < 0} {
      fault [format "%s is %.2f um" $what $gap]
    }
  }
  if {$a0 - $dx0 < 25.0} {
    fault [format "west margin is %.2f um" [expr {$a0 - $dx0}]]
  }
  if {$f1 > $dy0 + 0.65 * ($dy1 - $dy0)} {
    fault "the cores reach above the southern 65% of the die"
  }
  set cluster_top $f1
}

# nothing of the top's own over a core, and signal routing kept off them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rme_core"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict for {name box} $boxes {
    lassign $box c0 d0 c1 d1
    if {$x1 > $c0 && $x0 < $c1 && $y1 > $d0 && $y0 < $d1} {
      fault "[$inst getName] stands over $name"
    }
  }
}
# Each core is covered on every layer by blockages inside its outline, but
# for the window over its clk pin on M7.
dict for {name box} $boxes {
  lassign $box c0 d0 c1 d1
  set whole [expr {($c1 - $c0) * ($d1 - $d0)}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set area 0.0
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if {[[$obstruction_box getTechLayer] getName] ne $layer} {
        continue
      }
      lassign [box_um $obstruction_box] o0 p0 o1 p1
      if {$o0 >= $c0 - 1e-6 && $p0 >= $d0 - 1e-6 && $o1 <= $c1 + 1e-6 && $p1 <= $d1 + 1e-6} {
        set area [expr {$area + ($o1 - $o0) * ($p1 - $p0)}]
      }
    }
    set open [expr {$layer eq "M7" ? $clock_pin_window * $clock_pin_window : 0.0}]
    if {$area < $whole - $open - 1e-3} {
      fault [format "%s routing blockage over %s covers %.2f of %.2f um2" $layer $name $area $whole]
    }
  }
}

# SRAMs in the north-west block, the reorder pair at the notch's inner corner
foreach name [concat [find_macros fakeram_256x128 u_ray_queue] [find_macros fakeram_256x64 u_reorder]] {
  lassign [macro_box $name] x0 y0 x1 y1
  if {[info exists cluster_top] && $y0 < $cluster_top || $x1 > $notch_x} {
    fault "$name is outside the north-west block"
  }
}
set reorder [find_macros fakeram_256x64 u_reorder]
if {[llength $reorder] != 2} {
  fault "2 reorder SRAMs expected, [llength $reorder] found"
}
foreach name $reorder {
  lassign [macro_box $name] x0 y0 x1 y1
  if {$notch_x - $x1 > 30.0 || $y0 - $notch_y > 60.0} {
    fault "$name is not at the notch's inner corner"
  }
}

# ports by edge
proc pin_boxes {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [concat [[$box getTechLayer] getName] [box_um $box]]
    }
  }
  return $boxes
}
set queue_box [macro_box [lindex [find_macros fakeram_256x128 u_ray_queue] 0]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach box [pin_boxes $bterm] {
      if {[lindex $box 0] ne "M9"} {
        fault "supply pin $name is on [lindex $box 0]"
      }
    }
    continue
  }
  foreach box [pin_boxes $bterm] {
    lassign $box layer x0 y0 x1 y1
    set west [expr {$x0 < $dx0 + 0.01}]
    set north [expr {$y1 > $dy1 - 0.01}]
    # pixel pins end up to 0.1 um short of a notch edge, clear of the router's notch obstruction
    set on_notch [expr {($x1 > $notch_x - 0.1 && $x1 < $notch_x + 0.01 && $y0 >= $notch_y - 0.01) ||
                        ($y1 > $notch_y - 0.1 && $y1 < $notch_y + 0.01 && $x0 >= $notch_x - 0.01)}]
    switch -glob -- $name {
      ray_* - load_* {
        if {!$west || $y0 < [lindex $queue_box 1] - 20 || $y1 > [lindex $queue_box 3] + 20} {
          fault "$name is not on the west edge beside the ray queue"
        }
      }
      pix_* {
        if {!$on_notch || hypot($x0 - $notch_x, $y0 - $notch_y) > 40.0} {
          fault "$name is not on a notch edge near the inner corner"
        }
      }
      clk {
        if {!$west || $layer ne $clock_pin_layer} {
          fault "clk is not on $clock_pin_layer at the west edge"
        }
      }
      rst_n - scan_* - test_mode {
        if {!$west} {
          fault "$name is not on the west edge"
        }
      }
      default {
        if {!$north} {
          fault "$name is not on the north edge"
        }
      }
    }
  }
}

# chains through the cores: chain 4c+k is chain k of u_core<c>
proc reaches {net target} {
  foreach sink [sinks $net] {
    if {[string match *dbITerm* $sink] && "[[$sink getInst] getName]/[[$sink getMTerm] getName]" eq $target} {
      return 1
    }
    if {[string match *dbBTerm* $sink] && [$sink getName] eq $target} {
      return 1
    }
  }
  return 0
}
foreach chain $core_scan_chains {
  set core "u_core[expr {$chain / 4}]"
  set k [expr {$chain % 4}]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$in_net eq "NULL" || ![reaches $in_net "$core/scan_in\[$k\]"]} {
    fault "scan_in\[$chain\] does not reach $core/scan_in\[$k\]"
  }
  set out_net [[[$block findInst $core] findITerm "scan_out\[$k\]"] getNet]
  if {$out_net eq "NULL" || ![reaches $out_net "scan_out\[$chain\]"]} {
    fault "$core/scan_out\[$k\] does not reach scan_out\[$chain\]"
  }
}
