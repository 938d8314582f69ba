# Top floorplan: L-shaped outline, core cluster, SRAMs, ports

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir common macros.tcl]

read_libraries
read_lefs
read_verilog [env_or PNR_NETLIST [file join $build_dir $level synth $level.synth.v]]
link_design $level
dont_use_cells
read_constraints

# The notch is cut from the die itself, so that the outline that the warp
# engine abuts is the block's own and the pixel pins stand on real edges.
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set m $core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
                [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] \
                $m [expr {$die_height - $m}]]
make_tracks
align_tracks
routing_layers

# cores: south row u_core0 and u_core1, north row u_core2 and u_core3
set cores {u_core0 u_core1 u_core2 u_core3}
lassign [macro_size u_core0] core_width core_height
foreach name $cores {column row} {0 0 1 0 0 1 1 1} {
  set x [expr {$west_margin + $column * ($core_width + $core_channel)}]
  set y [expr {$south_margin + $row * ($core_height + $core_channel)}]
  put_macro $name $x $y R0
}
set cluster_top [lindex [macro_box u_core2] 3]

# ray queue off the west edge, pins west towards the ray and load ports
set queue [find_macros fakeram_256x128 u_ray_queue]
set reorder [find_macros fakeram_256x64 u_reorder]
require_macros $queue 1 "ray queue SRAM"
require_macros $reorder 2 "reorder SRAMs"
lassign [macro_size [lindex $queue 0]] queue_width queue_height
set block_middle [expr {($cluster_top + $die_height) / 2.0}]
put_macro [lindex $queue 0] $queue_x [expr {$block_middle - $queue_height / 2.0}] R0

# reorder pair stacked at the notch's inner corner, pins east towards the
# pixel ports
lassign [macro_size [lindex $reorder 0]] bank_width bank_height
set reorder_x [expr {$notch_x - $m - $reorder_gap - $bank_width}]
set reorder_y [expr {$notch_y + $reorder_lift}]
foreach name $reorder {
  put_macro $name $reorder_x $reorder_y MY
  set reorder_y [expr {$reorder_y + $bank_height + $reorder_stack_gap}]
}

# Link registers of the south row, fenced at both ends of their route: the
# core's end beside its pin cluster, the far end where the route meets the
# top's block. Left free, the placer draws a link straight over a core, where
# no repeater can stand. Clock, reset, scan and broadcast nets are passed
# over by their fanout.
proc neighbour_flops {insts} {
  set flops {}
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      lappend nets [$iterm getNet]
    }
  }
  # Registers on these nets, seen through buffers, inverters and the
  # two-input gates that clear a strobe or credit register in reset: missed,
  # these registers stood alone, and u_core0/stat_drop reached its register
  # through 615 ps of repeaters.
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst in $insts} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV|AND2|OR2|NAND2|NOR2)} [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin getNet] ne $net && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $flops]
}

proc fence {name box insts} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %-14s %4d registers in %s" $name [llength $insts] $box]
}

set block [ord::get_db_block]
lassign [macro_box u_core0] a0 b0 a1 b1
lassign [macro_box u_core1] c0 d0 c1 d1
set channel_top [expr {$b1 + $core_channel}]

# The far registers of u_core0 stand in the west margin. Those toward the
# core sit below the top's block, which balances the two stages of its 260 um
# route; those from it sit higher, nearer their pixel buffer. A fence is
# closed to other cells, so both leave a lane along the core for the
# repeaters of the nets that pass them. u_core1's far registers stand
# north-west of the channel's north mouth, so that its link comes in from
# there and leaves the east side of the mouth to u_core3's pins.
set link_boxes [list \
  u_core0 [list $m $b1 [expr {$a0 + $link_fence_width}] $channel_top] \
          [list $m [expr {$cluster_top - 60}] [expr {$a0 - $link_lane}] [expr {$cluster_top - 15}]] \
          [list $m [expr {$cluster_top - 10}] [expr {$a0 - $link_lane}] [expr {$cluster_top + 30}]] \
  u_core1 [list $a1 $b1 [expr {$c0 + $link_fence_width}] $channel_top] \
          [list [expr {$a1 - 45}] [expr {$cluster_top + 6}] [expr {$a1 + 6}] [expr {$cluster_top + 30}]] \
          [list [expr {$a1 - 45}] [expr {$cluster_top + 6}] [expr {$a1 + 6}] [expr {$cluster_top + 30}]]]
foreach {core near far_out far_in} $link_boxes {
  set near_flops [neighbour_flops [list [$block findInst $core]]]
  fence ${core}_near $near $near_flops
  set far_flops [neighbour_flops [concat [list [$block findInst $core]] $near_flops]]
  set toward {}
  set from {}
  foreach inst $far_flops {
    if {[string match *.u_out.* [$inst getName]]} {
      lappend toward $inst
    } else {
      lappend from $inst
    }
  }
  if {$far_out eq $far_in} {
    fence ${core}_far $far_out $far_flops
  } else {
    fence ${core}_far_out $far_out $toward
    fence ${core}_far_in $far_in $from
  }
}

# The placer filled the upper end of the channel between the north cores
# with the top's logic, and u_core1's link then overflowed at its mouth. A
# partial blockage keeps global placement out of the channel; the link's
# repeaters still go there.
channel_blockage u_core2 u_core3 $channel_density [expr {$macro_row_halo_x + 0.54}]

# ports
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set queue_box [macro_box [lindex $queue 0]]
set_io_pin_constraint -pin_names [port_names {ray_* load_*}] \
  -region "left:[lindex $queue_box 1]-[lindex $queue_box 3]"
set_io_pin_constraint -pin_names [port_names {rst_n scan_* test_mode}] \
  -region "left:[expr {$cluster_top - 120}]-[expr {$cluster_top - 10}]"
set_io_pin_constraint -pin_names [port_names {paddr psel penable pwrite pwdata prdata pready pslverr pclk presetn}] \
  -region "top:20-[expr {$notch_x - 20}]"

# clock on M6 at the west edge, level with the channel between the core rows
set channel_y [expr {$south_margin + $core_height + $core_channel / 2.0}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list 0 $channel_y] -force_to_die_boundary

# pixel ports on both notch edges, beside the inner corner: M4 on the
# vertical edge, M5 on the horizontal one, each on its layer's tracks
proc first_track {layer start} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tracks [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  foreach track $tracks {
    if {$track >= $start * $dbu} {
      return [expr {$track / double($dbu)}]
    }
  }
  error "no $layer track beyond $start"
}
set pixel_ports [port_names {pix_*}]
set half [expr {([llength $pixel_ports] + 1) / 2}]
set pitch 0.384
set first_row [first_track M4 [expr {$notch_y + 4.0}]]
set first_column [first_track M5 [expr {$notch_x + 4.0}]]
# The router counts the notch as an obstruction, and as wide metal in the
# spacing table of M4 and M5, so a pin that ends on a notch edge left it a
# short and a spacing marker that no wire mends. The pixel pins end the wide
# spacing of 72 nm short of the edges instead.
set notch_pin_inset 0.072
set index 0
foreach name $pixel_ports {
  if {$index < $half} {
    place_pin -pin_name $name -layer M4 -pin_size {0.4 0.024} \
      -location [list [expr {$notch_x - 0.2 - $notch_pin_inset}] [expr {$first_row + $index * $pitch}]]
  } else {
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.4} \
      -location [list [expr {$first_column + ($index - $half) * $pitch}] [expr {$notch_y - 0.2 - $notch_pin_inset}]]
  }
  incr index
}
# The load path's handshake registers stood 230 um east of the load ports,
# drawn there by their fanout to the four links, and the load_valid input
# missed its budget by 3.2 ps after routing. They are fenced beside the
# ports, whose valid and ready pins sit at the south end of the ray and load
# pins, so that the handshake meets the port budget and the long way to the
# links is a whole cycle from a register.
lassign $load_fence_box f0 f1 f2 f3
set load_y [first_track M4 [expr {[lindex $queue_box 1] + 1.0}]]
place_pin -pin_name load_valid -layer M4 -pin_size {0.4 0.024} -location [list 0.2 $load_y]
place_pin -pin_name load_ready -layer M4 -pin_size {0.4 0.024} -location [list 0.2 [expr {$load_y + 0.384}]]
set load_flops {}
foreach pattern $load_fence_registers {
  foreach cell [get_cells $pattern] {
    lappend load_flops [$block findInst [get_full_name $cell]]
  }
}
# The gates between load_valid and these registers go with them. Placed by
# their other inputs, the last gate of in_ready's next value stood 130 um
# east of its register (R34), and that path missed the budget by 20 ps.
set fenced {}
foreach inst $load_flops {
  dict set fenced [$inst getName] 1
}

# Returns 1 when a fenced register lies behind the gate, through gates alone.
proc reaches_fence {inst depth} {
  if {[dict exists $::fenced [$inst getName]]} {
    return 1
  }
  if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [reaches_fence [$load getInst] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set gates 0
set front [[$block findBTerm load_valid] getNet]
set seen {}
set queue [list $front]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || ![reaches_fence $inst 8]} {
      continue
    }
    lappend load_flops $inst
    incr gates
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
puts "load handshake gates fenced with their registers: $gates"
fence load_ports [list $m [expr {$load_y + $f1}] [expr {$m + $f2}] [expr {$load_y + $f3}]] $load_flops

place_pins -hor_layers M4 -ver_layers {M3 M5}

foreach name [concat $cores $queue $reorder] {
  puts [format "macro %-32s %-3s %s" $name [[[ord::get_db_block] findInst $name] getOrient] [macro_box $name]]
}
save_stage
