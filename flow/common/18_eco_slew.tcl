# Slew ECO on the routed layout. The router's own timer reads far lower slews
# than OpenROAD's on nets with a long branch (14.1 ps against 70.66 ps at one
# clock gate's scan enable on the same SPEF), so OpenROAD's extraction and
# timer, which sign-off uses, list the pins near the limit, and each such net
# gets a buffer halfway to its far loads.

source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
open_previous
routing_layers
keep_trunk_layers

# Returns the data pins and the clock tree pins over their limits less the
# margin, as two lists.
proc survey {def tag} {
  set ::env(PNR_SURVEY_DEF) $def
  set ::env(PNR_SURVEY_OUT) [file join $::report_dir ${::stage}_$tag.tsv]
  exec openroad -no_init -no_splash -exit -threads [env_or PNR_THREADS 8] \
    [file join $::flow_dir common slew_survey.tcl] >& [file join $::pnr_dir logs ${::stage}_survey_$tag.log]
  set found {}
  foreach file [list $::env(PNR_SURVEY_OUT) $::env(PNR_SURVEY_OUT).clock] {
    set handle [open $file]
    lappend found [lmap line [split [string trim [read $handle]] \n] { lindex [split $line \t] 0 }]
    close $handle
  }
  puts "slew survey $tag: [llength [lindex $found 0]] data pins, [llength [lindex $found 1]] clock tree pins"
  return $found
}

# Clock tree buffers one step stronger each, same flavour. A tree net whose
# loads see too slow an edge gets a stronger driver, which keeps the tree's
# shape; the branch then arrives a few ps earlier, which the route's final
# timing reports.
set stronger_buffer {BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
  BUFx8 BUFx12f BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}

proc strengthen_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.+)$} $master -> size flavour]
        || ![dict exists $::stronger_buffer $size]} {
      error "slew ECO: clock net [$net getName] is driven by $master, which has no stronger buffer here"
    }
    set new_master [[ord::get_db] findMaster [dict get $::stronger_buffer $size]$flavour]
    if {$new_master eq "NULL"} {
      error "slew ECO: no [dict get $::stronger_buffer $size]$flavour in the kit"
    }
    $inst swapMaster $new_master
    puts "slew ECO: clock net [$net getName], [$inst getName] from $master to [$new_master getName]"
    return
  }
  error "slew ECO: clock net [$net getName] has no driving cell"
}

# pin or port by its name in the timer's reports
proc find_terminal {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    return [$block findBTerm $name]
  }
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "slew ECO: no instance for pin $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc terminal_xy {terminal} {
  if {[$terminal getObjectType] eq "dbBTerm"} {
    lassign [$terminal getFirstPinLocation] ok x y
  } else {
    lassign [$terminal getAvgXY] ok x y
  }
  return [list $x $y]
}

# The loads, by distance from the driver, split at the widest gap: the far
# group moves behind a new buffer halfway between the driver and its middle.
proc split_far_loads {net number} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "slew ECO: net [$net getName] has no driver or no load"
  }

  lassign [terminal_xy $driver] driver_x driver_y
  set ranked {}
  foreach load $loads {
    lassign [terminal_xy $load] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set cut 0
  set widest -1
  for {set index 1} {$index < [llength $ranked]} {incr index} {
    set gap [expr {[lindex $ranked $index 0] - [lindex $ranked [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set far [lrange $ranked $cut end]

  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]

  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] slew_buffer_$number]
  set inner [odb::dbNet_create $block slew_net_$number]
  foreach entry $far {
    set load [lindex $entry 1]
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "slew ECO: %s, %d of %d loads behind slew_buffer_%d at (%.1f, %.1f)" [$net getName] \
    [llength $far] [llength $loads] $number [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# nets of the pins that the survey lists: data nets get a buffer, clock
# tree nets a stronger driver
lassign [survey [file join $pnr_dir [lindex $stages [expr {[lsearch -exact $stages $stage] - 1}]].def] before] \
  data_pins clock_pins
set nets {}
foreach name $data_pins {
  set net [[find_terminal $name] getNet]
  if {[$net getSigType] eq "SIGNAL" && [$net getName] ni $nets} {
    lappend nets [$net getName]
  }
}
set clock_nets {}
foreach name $clock_pins {
  set net [[find_terminal $name] getNet]
  if {[$net getName] ni $clock_nets} {
    lappend clock_nets [$net getName]
  }
}

if {[llength $nets] || [llength $clock_nets]} {
  remove_fillers
  set before [placed_cells]
  global_route -start_incremental
  set block [ord::get_db_block]
  foreach name $clock_nets {
    strengthen_driver [$block findNet $name]
  }
  set number 0
  foreach name $nets {
    split_far_loads [$block findNet $name] [incr number]
  }
  supply_connect
  detailed_placement

  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  clear_moved_wires $before
  global_route -end_incremental
  detailed_route -output_drc [file join $report_dir ${stage}_route_drc.rpt] -verbose 1
  place_fillers
  check_placement -verbose -report_file_name [file join $report_dir ${stage}_placement_faults.txt]

  set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
  extract_parasitics -for_timing
  report_summary repaired
}
save_stage

# the same survey on the result, for the record
survey [file join $pnr_dir $stage.def] after
