# Known risks of a routed level: setup, data slew and trunk tracks left, at SS

source [file join [file dirname [info script]] route_setup.tcl]
if {$corner_tag ne "SS"} {
  error "risks are timed at SS, not $corner_tag"
}
read_libraries
read_db [stage_db [lindex $stages end]]
set ::grade_corner slow
read_constraints
routing_layers
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set slew_limit [grade_value grade.sdc {set_max_transition ([0-9.]+) \[current_design\]}]

proc cells_of {patterns} {
  set cells [get_cells -quiet $patterns]
  if {![llength $cells]} {
    error "no cells match $patterns"
  }
  return $cells
}

proc instance_box {pattern} {
  set box [[sta::sta_to_db_inst [cells_of $pattern]] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# box about a box and points, dbu
proc extend_box {box x y} {
  if {![llength $box]} {
    return [list $x $y $x $y]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

# Worst path to each endpoint of a path set, given as report_checks options.
# Returns endpoints, worst slack, worst slew on a data pin and that pin.
# Scan inputs are left out: the chains hop between these registers too, and
# those hops are not the risk's paths.
proc path_figures {options} {
  set paths {}
  foreach path [find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint] lib_pin_name] ni {SI SE}} {
      lappend paths $path
    }
  }
  if {![llength $paths]} {
    error "no timed paths for $options"
  }
  set worst [get_property [lindex $paths 0] slack]
  set slew -1
  set slew_pin ""
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set value [get_property $pin slew_max]
      if {$value eq "" || $value eq "INF"} {
        error "no slew at [get_full_name $pin]"
      }
      if {$value > $slew} {
        set slew $value
        set slew_pin [get_full_name $pin]
      }
    }
  }
  return [list [llength $paths] $worst $slew $slew_pin]
}

# risks of the level: path sets, and the regions they run through (dbu boxes)
set risks {}
if {$level eq "rme_core"} {
  set banks [cells_of {u_encoder.g_bank*.u_bank.u_sram.u_macro}]
  set entries [cells_of {u_encoder.g_bank*.u_bank.entry[*}]
  set lanes [cells_of {u_encoder.g_lane*.u_lane.raw_q*}]
  set channels {}
  foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    lassign [instance_box [format {u_encoder.g_bank\[%d\].u_bank.u_sram.u_macro} [lindex $pair 0]]] - y0 x0 y1
    lassign [instance_box [format {u_encoder.g_bank\[%d\].u_bank.u_sram.u_macro} [lindex $pair 1]]] x1
    lappend channels "channel bank [join $pair /]" [list $x0 $y0 $x1 $y1]
  }
  lappend risks "crossbar return" [list \
    "bank SRAM to return register" [list -from $banks -to $entries] \
    "return register to lanes" [list -from $entries -to $lanes]] $channels

  # The weight read has no channel of its own: its region is the box of the
  # two SRAMs' read pins and the lane registers they load.
  set weights [cells_of {u_mlp.u_weights.g_sram*.u_sram.u_macro}]
  set weight_registers [cells_of {u_mlp.u_weights.g_first*.first_q* u_mlp.u_weights.weight_second*}]
  set box {}
  foreach cell $weight_registers {
    set box [extend_box $box {*}[[sta::sta_to_db_inst $cell] getLocation]]
  }
  foreach pin [get_pins -of_objects $weights -filter "direction == output"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
    if {!$placed} {
      error "no place for [get_full_name $pin]"
    }
    set box [extend_box $box $x $y]
  }
  lappend risks "weight read" [list \
    "weight SRAM to lane registers" [list -from $weights -to $weight_registers]] \
    [list "weight SRAMs to lanes" $box]
} else {
  set groups {}
  for {set core 0} {$core < 4} {incr core} {
    set link_stages [cells_of [format {g_link\[%d\].u_link.u_out.* g_link\[%d\].u_link.u_in.*} $core $core]]
    lappend groups "into u_core$core's link stages" [list -to $link_stages] \
      "out of u_core$core's link stages" [list -from $link_stages]
  }
  lassign [instance_box u_core0] core0_x0 core0_y0 core0_x1 core0_y1
  lassign [instance_box u_core2] core2_x0 core2_y0 core2_x1 core2_y1
  lassign [instance_box u_core3] core3_x0 core3_y0 core3_x1 core3_y1
  set die [$block getDieArea]
  set notch_y ""
  foreach point [[$block getDieAreaPolygon] getPoints] {
    set y [lindex $point 1]
    if {$y > $core3_y1 && $y < [$die yMax] && ($notch_y eq "" || $y < $notch_y)} {
      set notch_y $y
    }
  }
  if {$notch_y eq ""} {
    error "no notch above the cores"
  }
  lappend risks "core links" $groups [list \
    "channel u_core2/u_core3" [list $core2_x1 $core2_y0 $core3_x0 $core2_y1] \
    "west margin" [list [$die xMin] $core0_y0 [expr {min($core0_x0, $core2_x0)}] $core2_y1] \
    "corridor north of the cores" [list $core2_x0 [expr {max($core2_y1, $core3_y1)}] $core3_x1 $notch_y]]
}

# timing of each risk's paths
set timing {}
foreach {risk groups regions} $risks {
  foreach {name options} $groups {
    set figures [path_figures $options]
    dict lappend timing $risk [list $name {*}$figures]
  }
}

# Tracks across a region on a trunk layer are counted on cut lines through
# the middle of each gcell row (vertical layer) or column (horizontal layer)
# that lies wholly inside the region; gcells that reach into a core or an SRAM
# count as full in the global route.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in [stage_db [lindex $stages end]]"
}
set die [$block getDieArea]
foreach axis {x y} edges [list [$grid getGridX] [$grid getGridY]] end [list [$die xMax] [$die yMax]] {
  set lower($axis) $edges
  set upper($axis) [concat [lrange $edges 1 end] $end]
  set middles($axis) [lmap low $lower($axis) high $upper($axis) {expr {($low + $high) / 2}}]
}

# indices of the gcells wholly within low..high
proc inside_span {axis low high} {
  set first [expr {[lsearch -integer -sorted -bisect $::lower($axis) [expr {$low - 1}]] + 1}]
  set last [lsearch -integer -sorted -bisect $::upper($axis) $high]
  return [list $first $last]
}

# indices of the gcells whose middle lies within low..high
proc middle_span {axis low high} {
  set first [expr {[lsearch -integer -sorted -bisect $::middles($axis) [expr {$low - 1}]] + 1}]
  set last [lsearch -integer -sorted -bisect $::middles($axis) $high]
  return [list $first $last]
}

# cuts of each region and layer, and the gcells that each cut crosses
set region_boxes {}
foreach {risk groups regions} $risks {
  foreach {region box} $regions {
    dict set region_boxes $region $box
  }
}
foreach {region box} $region_boxes {
  lassign $box x0 y0 x1 y1
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
      set cuts [inside_span y $y0 $y1]
      set across [inside_span x $x0 $x1]
    } else {
      set cuts [inside_span x $x0 $x1]
      set across [inside_span y $y0 $y1]
    }
    if {[lindex $cuts 1] < [lindex $cuts 0] || [lindex $across 1] < [lindex $across 0]} {
      error "region $region is smaller than a gcell"
    }
    dict set cut_span $region $name [list $cuts $across]
  }
}

# A macro in a region would block tracks that the count below does not see.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inst_box [$inst getBBox]
  foreach {region box} $region_boxes {
    lassign $box x0 y0 x1 y1
    if {[$inst_box xMin] >= $x1 || [$inst_box xMax] <= $x0 || [$inst_box yMin] >= $y1 || [$inst_box yMax] <= $y0} {
      continue
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] in $trunk_layers} {
        error "[$inst getName] blocks [[$obstruction getTechLayer] getName] in region $region"
      }
    }
  }
}

# free capacity of the global route, reloaded from the routed nets' guides
if {![grt::have_routes]} {
  error "no global routes in [stage_db [lindex $stages end]]"
}
global_route -start_incremental
global_route -end_incremental
proc grt_cuts {region name} {
  set layer [$::tech findLayer $name]
  lassign [dict get $::cut_span $region $name] cuts across
  set capacities {}
  set free {}
  for {set cut [lindex $cuts 0]} {$cut <= [lindex $cuts 1]} {incr cut} {
    set capacity 0
    set left 0
    for {set gcell [lindex $across 0]} {$gcell <= [lindex $across 1]} {incr gcell} {
      if {[$layer getDirection] eq "VERTICAL"} {
        set x $gcell
        set y $cut
      } else {
        set x $cut
        set y $gcell
      }
      set capacity [expr {$capacity + [$::grid getCapacity $layer $x $y]}]
      set left [expr {$left + [$::grid getCapacity $layer $x $y] - [$::grid getUsage $layer $x $y]}]
    }
    lappend capacities $capacity
    lappend free $left
  }
  return [list $capacities $free]
}

# Routed wires, supply straps and blockages on the trunk layers, as spans
# across each cut that they cross. A track is taken where a wire of the
# layer's width on it would come closer to a shape than its spacing.
proc add_shape {name x0 y0 x1 y1} {
  if {$name ni $::trunk_layers} {
    return
  }
  set vertical [expr {[[$::tech findLayer $name] getDirection] eq "VERTICAL"}]
  dict for {region box} $::region_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 > $bx1 || $x1 < $bx0 || $y0 > $by1 || $y1 < $by0} {
      continue
    }
    lassign [lindex [dict get $::cut_span $region $name] 0] first last
    if {$vertical} {
      lassign [middle_span y $y0 $y1] low high
      set span [list $x0 $x1]
    } else {
      lassign [middle_span x $x0 $x1] low high
      set span [list $y0 $y1]
    }
    for {set cut [expr {max($low, $first)}]} {$cut <= min($high, $last)} {incr cut} {
      lappend ::taken($region,$name,$cut) $span
    }
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      add_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL"} {
    add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc routed_cuts {region name} {
  set layer [$::tech findLayer $name]
  lassign [dict get $::region_boxes $region] x0 y0 x1 y1
  set grids [lmap track_grid [$::block getTrackGrids] {
    expr {[$track_grid getTechLayer] eq $layer ? $track_grid : [continue]}
  }]
  if {[llength $grids] != 1} {
    error "no single track grid on $name"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set all [[lindex $grids 0] getGridX]
    set low $x0
    set high $x1
  } else {
    set all [[lindex $grids 0] getGridY]
    set low $y0
    set high $y1
  }
  set tracks [lmap track $all {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
  if {![llength $tracks]} {
    error "no $name tracks in region $region"
  }
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  lassign [lindex [dict get $::cut_span $region $name] 0] first last
  set free {}
  for {set cut $first} {$cut <= $last} {incr cut} {
    set spans {}
    if {[info exists ::taken($region,$name,$cut)]} {
      set spans [lsort -integer -index 0 $::taken($region,$name,$cut)]
    }
    # merge the spans, then count the tracks strictly inside each
    set merged {}
    foreach span $spans {
      lassign $span a b
      set a [expr {$a - $reach}]
      set b [expr {$b + $reach}]
      if {[llength $merged] && $a <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
      } else {
        lappend merged [list $a $b]
      }
    }
    set used 0
    foreach span $merged {
      lassign $span a b
      incr used [expr {[lsearch -integer -sorted -bisect $tracks [expr {$b - 1}]] -
        [lsearch -integer -sorted -bisect $tracks $a]}]
    }
    lappend free [expr {[llength $tracks] - $used}]
  }
  return [list [llength $tracks] $free]
}

# overflow spots that the global route stage wrote, by region
set congestion [file join $report_dir global_route_congestion_repaired.rpt]
set spots {}
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> a b c d]} {
      lappend spots [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}]
    } elseif {[regexp {bbox} $line]} {
      error "unparsed line in $congestion: $line"
    }
  }
  close $handle
}

proc mean {values} {
  return [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
}

set out [open [file join $report_dir risks.txt] w]
puts $out "level $level, [file tail [stage_db [lindex $stages end]]], corner $corner_tag with the grade, extracted wires"
puts $out "data slew limit $slew_limit ps, clock trunk layers [join $trunk_layers -]"
puts $out "global route: gcell capacity less usage, with the routed nets' guides reloaded"
puts $out "routed wires: tracks with no wire, strap or blockage within spacing, on the same cuts"
puts $out "overflow spots: those listed in [file tail $congestion] at global routing"
foreach {risk groups regions} $risks {
  puts $out "\n$risk"
  puts $out [format "  %-34s %9s %9s %13s  %s" "paths" endpoints "setup ps" "data slew ps" "at pin"]
  set worst ""
  foreach row [dict get $timing $risk] {
    lassign $row name endpoints setup slew pin
    puts $out [format "  %-34s %9d %9.1f %13.1f  %s" $name $endpoints $setup $slew $pin]
    if {$worst eq "" || $setup < [lindex $worst 0]} {
      set worst [list $setup $name]
    }
  }
  puts $out [format "  worst setup %.1f ps (%s)" {*}$worst]

  puts $out [format "\n  %-28s %-5s %5s %23s %20s %9s" "" "" "" "global route" "routed wires" overflow]
  puts $out [format "  %-28s %-5s %5s %7s %15s %7s %12s %9s" region layer cuts tracks "free mean, least" \
    tracks "free mean, least" spots]
  foreach {region box} $regions {
    lassign $box x0 y0 x1 y1
    set inside 0
    foreach spot $spots {
      lassign $spot a b c d
      if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
        incr inside
      }
    }
    if {![file exists $congestion]} {
      set inside "no report"
    }
    foreach name $trunk_layers {
      lassign [grt_cuts $region $name] capacities grt_free
      lassign [routed_cuts $region $name] tracks routed_free
      if {![llength $grt_free] || [tcl::mathfunc::min {*}$capacities] <= 0} {
        error "no global route capacity on $name in region $region"
      }
      puts $out [format "  %-28s %-5s %5d %7.0f %8.0f, %5.0f %7d %5.0f, %5.0f %9s" $region $name [llength $grt_free] \
        [mean $capacities] [mean $grt_free] [tcl::mathfunc::min {*}$grt_free] \
        $tracks [mean $routed_free] [tcl::mathfunc::min {*}$routed_free] $inside]
    }
    puts $out [format "  %-28s at x %.2f to %.2f, y %.2f to %.2f um" "" \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}
close $out
set handle [open [file join $report_dir risks.txt]]
puts [read $handle]
close $handle
