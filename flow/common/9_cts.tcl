# Clock tree on the trunk layers, within the grade's clock slew and the skew
# budget, with the SRAM clock pins hung on the register tree after it

source [file join [file dirname [info script]] route_setup.tcl]
open_previous
routing_layers

set block [ord::get_db_block]

# A clock pin drawn on a horizontal layer off its tracks, or in a width that
# the layer's width table lacks, leaves the router markers that it cannot
# clear, and an incremental route then stops short. Such a pin is redrawn
# in the layer's next width (its own plus two pitches), centred on the
# highest track at which it stays inside the die.
set die_top [[$block getDieArea] yMax]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set tracks [[$block findTrackGrid $layer] getGridY]
        set width [expr {[$layer getWidth] + 2 * [$layer getPitch]}]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre in $tracks && [$box getDY] in [list [$layer getWidth] $width]} {
          continue
        }
        set best ""
        foreach track $tracks {
          if {$track + $width / 2 <= $die_top && ($best eq "" || abs($track - $centre) < abs($best - $centre))} {
            set best $track
          }
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 [expr {$best - $width / 2}] $x1 [expr {$best + $width / 2}]
        $bpin setPlacementStatus FIRM
        puts "[$bterm getName] pin redrawn on [$layer getName] at y [expr {$best / double([[ord::get_db_tech] getDbUnitsPerMicron])}]"
        break
      }
    }
  }
}

# At the top, the cores' clock pins get a trunk of their own after the tree
set core_pins {}
if {[info exists core_clock_paths]} {
  source [file join $flow_dir top core_clock.tcl]
  set core_pins [core_clock_take_off]
}

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers around them, so their clock pins are taken off
# and the registers of the same clock net are noted for later.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rme_core"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # flops only: a clock gate stands high in the tree
    set registers {}
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other isInputSignal] && ![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $other
      }
    }
    lappend sram_clocks [list $iterm $net $registers]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# tree
set_wire_rc -clock -layer [lindex $trunk_layers 0]
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_skew [env_or PNR_CTS_SKEW 40]
# The root buffer also heads each gated tree behind an ICGx1, whose edge
# would pass the slew limit into the input of a BUFx16f, so it is a BUFx12
# (x12 drive, half the input).
set tree_options {}
if {[info exists tree_gate_latency] && !$tree_gate_latency} {
  lappend tree_options -no_insertion_delay
}
# The tree aims at a share of the clock slew limit (tree_slew_share, 0.8
# unless the level's config.tcl sets it), for what routing adds.
set slew_share [expr {[info exists tree_slew_share] ? $tree_slew_share : 0.8}]
if {[info exists tree_buffer_distance]} {
  lappend tree_options -distance_between_buffers $tree_buffer_distance
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -max_slew [expr {$slew_share * $clock_slew_limit}] -max_skew $tree_skew -apply_ndr none {*}$tree_options

# An SRAM clock pin loads a leaf as much as twenty registers do, so each SRAM
# pin gets a leaf buffer of its own. It stands beside the leaf buffer nearest
# to the pin among those of its registers, on the same parent net, and so is
# clocked at about the registers' latency.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_leaf 0
foreach entry $sram_clocks {
  lassign $entry sram_pin original registers
  lassign [$sram_pin getAvgXY] ok x y
  set sibling ""
  set best 0
  foreach register $registers {
    foreach iterm [[$register getNet] getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] getName] ni $clock_buffers} {
        continue
      }
      lassign [$iterm getAvgXY] ok dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$sibling eq "" || $distance < $best} {
        set sibling $driver
        set best $distance
      }
    }
  }
  set label "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]"
  if {$sibling eq ""} {
    $sram_pin connect $original
    puts "$label on [$original getName]"
    continue
  }
  set parent [[$sibling findITerm A] getNet]
  set name "clkbuf_sram_[incr sram_leaf]"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set leaf_net [odb::dbNet_create $block "clknet_sram_$sram_leaf"]
  $leaf_net setSigType CLOCK
  $buffer setLocation {*}[$sibling getLocation]
  $buffer setPlacementStatus PLACED
  # Where the level sets sram_sibling_reach (um) and the sibling is further
  # from the pin, the SRAM gets two buffers instead: one beside the sibling's
  # parent, on the net above it, and one beside the pin, so that it keeps the
  # registers' depth. At the top a reorder SRAM's nearest leaf stood 59 um
  # from its pin, and that wire into the pin's 25 fF broke the clock slew
  # limit (53 ps at SS) whatever drove it.
  set upper ""
  if {[info exists sram_sibling_reach] && $best > $sram_sibling_reach * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    foreach other [$parent getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $clock_buffers} {
        set upper [$other getInst]
      }
    }
  }
  if {$upper ne ""} {
    set near [odb::dbInst_create $block $sram_buffer "${name}_pin"]
    set near_net [odb::dbNet_create $block "clknet_sram_${sram_leaf}_pin"]
    $near_net setSigType CLOCK
    [$buffer findITerm A] connect [[$upper findITerm A] getNet]
    [$buffer findITerm Y] connect $near_net
    [$near findITerm A] connect $near_net
    [$near findITerm Y] connect $leaf_net
    $buffer setLocation {*}[$upper getLocation]
    $near setLocation $x $y
    $near setPlacementStatus PLACED
    set parent [[$upper findITerm A] getNet]
  } else {
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
  }
  $sram_pin connect $leaf_net
  puts [format "%s on %s from %s, %.1f um from the pin" $label $name [$parent getName] \
    [expr {$best / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
if {[llength $core_pins]} {
  set root_net [lindex $core_pins 0 1]
  set latest [core_clock_build $core_pins $root_net]
  set target [expr {$latest + [core_clock_core_latency] + $core_clock_offset}]
  core_clock_delay_tree [get_clocks clk] $root_net $target
}
# The root buffer of a gated tree stood up to 21 um from its clock gate, and
# the ICGx1 drove that wire at 62 ps of slew, so where the level asks for it
# (gate_root_beside_gate) the root buffer moves beside its gate.
if {[info exists gate_root_beside_gate] && $gate_root_beside_gate} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ni [concat $clock_buffers BUFx12_ASAP7_75t_L]} {
      continue
    }
    [lindex $loads 0] setLocation {*}[$inst getLocation]
    [lindex $loads 0] setPlacementStatus PLACED
    incr moved
  }
  puts "gated tree roots moved beside their gates: $moved"
}
supply_connect

# Trunk nets get double spacing. Their width stays, because M5 and M6 allow
# only the widths of their width table.
create_ndr -name clock_trunk -spacing *2
set trunks [trunk_nets]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk nets with the wide rule: [llength $trunks]"

detailed_placement
estimate_placed
report_summary cts
save_stage
