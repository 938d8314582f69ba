# The cores' clock trunk and the delay at the head of the top's register tree.
#
# A core's registers sit about 350 ps (late, SS) behind its clk pin, which is
# as much as the whole of the top's register tree. The tree builder, asked to
# balance the cores' pins against that latency, spread the top's registers
# from 283 to 644 ps. So the cores' pins are taken off before the tree is
# built, and fed afterwards by a trunk of their own that reaches them as soon
# as the wire allows; the top's register tree is then delayed at its head
# until its registers' mean latency lies core_clock_offset ps from the
# cores' registers (the pins' latest arrival plus the cores' late clock tree
# path from their Liberty view). Core and top registers then share one
# window, which the skew limit across the hierarchy asks for, and the paths
# across the cores' edges see no more skew than those inside a level.
#
# Settings from the level's config.tcl:
#   core_clock_paths   {instance {{x y} ...}}: waypoints from the clock port
#                      to each core's clk pin, in um
#   core_clock_pitch   um of wire between the trunk's repeaters
#   core_clock_buffer  repeater master; core_clock_delay the delay cell;
#   core_clock_head    the buffer that the port's driver feeds
#   core_clock_offset  ps, the top's mean register latency less the cores'

proc core_clock_take_off {} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rme_core"} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend taken [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "core clock pins taken off the tree: [llength $taken]"
  return $taken
}

proc core_clock_dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# a clock buffer at (x, y) um between two nets; returns the instance
proc core_clock_buffer {master name x y in_net out_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  $inst setLocation [core_clock_dbu $x] [core_clock_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc core_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc core_clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at $pin"
  }
  return $arrival
}

# mean late arrival at the top's registers of a clock
proc core_clock_register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] == 1 || [get_property $cell is_memory] == 1} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no register of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# the cores' late clock tree path at the loaded corner, from their view
proc core_clock_core_latency {} {
  set lib [file join $::build_dir rme_core views rme_core_[string tolower $::corner_tag].lib]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
    error "no max_clock_tree_path in $lib"
  }
  return $value
}

proc core_clock_build {taken root_net} {
  global core_clock_paths core_clock_pitch core_clock_buffer core_clock_delay core_clock_offset core_clock_head
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set port [$block findBTerm [$root_net getName]]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]

  # The port's driver feeds one head buffer beside the port: with the four
  # chains and the register tree on it, the port's net broke the clock slew
  # limit (49.7 ps at SS).
  set head_net [core_clock_net "clknet_cores_head"]
  core_clock_buffer $core_clock_head "clkbuf_cores_head" {*}$start $root_net $head_net

  # one chain of repeaters a core, along its waypoints
  set last {}
  foreach entry $taken {
    lassign $entry iterm original
    set core [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] ok cx cy
    set points [list $start {*}[dict get $core_clock_paths $core] [list [expr {$cx / double($units)}] [expr {$cy / double($units)}]]]
    set net $head_net
    set count 0
    set travelled 0.0
    set next_at 2.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      while {$next_at <= $travelled + $length} {
        set share [expr {($next_at - $travelled) / $length}]
        set x [expr {$ax + ($bx - $ax) * $share}]
        set y [expr {$ay + ($by - $ay) * $share}]
        set out [core_clock_net "clknet_${core}_[incr count]"]
        core_clock_buffer $core_clock_buffer "clkbuf_${core}_$count" $x $y $net $out
        set net $out
        set next_at [expr {$next_at + $core_clock_pitch}]
      }
      set travelled [expr {$travelled + $length}]
    }
    $iterm connect $net
    dict set last $core [list $iterm $net $count]
    puts [format "%s: %.0f um from the clock port, %d repeaters" $core $travelled $count]
  }

  # The earlier pins get delay cells ahead of them until all four meet. The
  # latest pin is chosen once and gets none: with the latest taken anew each
  # round, two pins less than a cell apart took cells in turn, and the
  # cores' pins came 130 ps late.
  estimate_placed
  set arrivals {}
  dict for {core entry} $last {
    dict set arrivals $core [core_clock_arrival $core/clk]
  }
  set latest_core [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
  for {set round 0} {$round < 12} {incr round} {
    set arrivals {}
    dict for {core entry} $last {
      dict set arrivals $core [core_clock_arrival $core/clk]
    }
    set latest [dict get $arrivals $latest_core]
    set moved 0
    dict for {core arrival} $arrivals {
      if {$core eq $latest_core || $latest - $arrival < 8.0} {
        continue
      }
      lassign [dict get $last $core] iterm net count
      set out [core_clock_net "clknet_${core}_[incr count]"]
      lassign [$iterm getAvgXY] ok cx cy
      $iterm disconnect
      core_clock_buffer $core_clock_delay "clkbuf_${core}_$count" [expr {$cx / double($units)}] \
        [expr {$cy / double($units) + 2.0}] $net $out
      $iterm connect $out
      dict set last $core [list $iterm $out $count]
      set moved 1
    }
    estimate_placed
    if {!$moved} {
      break
    }
  }
  dict for {core arrival} $arrivals {
    puts [format "%s/clk: late arrival %.1f ps" $core $arrival]
  }
  return $latest
}

# delay cells at the head of the register tree, between the port's net and
# the tree's root buffers, until the registers' mean latency reaches target
proc core_clock_delay_tree {clock root_net target} {
  global core_clock_delay
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set heads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_cores_head [[$iterm getInst] getName]]} {
      lappend heads $iterm
    }
  }
  # the delay cells hang on the head buffer's net, beside the cores' chains
  set head_net [[[$block findInst clkbuf_cores_head] findITerm Y] getNet]
  if {![llength $heads]} {
    error "the clock net [$root_net getName] feeds no tree"
  }
  lassign [[lindex $heads 0] getAvgXY] ok hx hy
  set net $root_net
  set mean [core_clock_register_mean $clock]
  set count 0
  # move the tree's heads onto a net of their own, then lengthen the chain
  set tail [core_clock_net "clknet_${clock}_delay_0"]
  foreach iterm $heads {
    $iterm disconnect
    $iterm connect $tail
  }
  set first [core_clock_buffer $core_clock_delay "clkbuf_${clock}_delay_0" [expr {$hx / double($units)}] \
    [expr {$hy / double($units)}] $head_net $tail]
  estimate_placed
  set mean [core_clock_register_mean $clock]
  while {$mean < $target && $count < 40} {
    # the new cell goes just ahead of the tree's heads
    set out [core_clock_net "clknet_${clock}_delay_[incr count]"]
    foreach iterm $heads {
      $iterm disconnect
      $iterm connect $out
    }
    core_clock_buffer $core_clock_delay "clkbuf_${clock}_delay_$count" [expr {$hx / double($units)}] \
      [expr {$hy / double($units) + 0.27 * $count}] $tail $out
    set tail $out
    estimate_placed
    set mean [core_clock_register_mean $clock]
  }
  puts [format "%s: %d delay cells ahead of the register tree, mean register latency %.1f ps (target %.1f)" \
    $clock [expr {$count + 1}] $mean $target]
}
