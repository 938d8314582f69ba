# Stages after placement: clock tree, routing, fill and the ECO round

source [file join [file dirname [info script]] setup.tcl]

lappend stages 9_cts 10_cts_repair 11_shift_hold 12_route_global 13_route_detail 14_fill 15_eco 16_eco_shift \
  16_eco_shift_ff 17_eco_hold_ff 18_eco_slew 19_route_repair 20_eco_window

# Behind the tree the SDC takes the port budgets from the registers' mean
# clock arrival, so every step after it reads the SDC in that form.
if {$stage ne "9_cts"} {
  set ::clock_tree_built 1
}

# The SRAMs hold their inputs for the same time at every corner, so hold
# fails first at FF, where the data comes soonest. The repair stages before
# routing time setup and hold at SS and FF together. The grade's derates are
# those of SS for both, which makes FF hold pessimistic, and the port budgets
# take a reference register that suits both corners, so the ECO rounds time
# SS alone, as sign-off does, one corner a session.
set repair_corners [env_or PNR_REPAIR_CORNERS "SS FF"]
rename read_libraries read_corner_libraries
proc read_libraries {} {
  if {$::stage ni {10_cts_repair 11_shift_hold 12_route_global} || [llength $::repair_corners] < 2} {
    read_corner_libraries
    return
  }
  set kept $::corner_tag
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    set ::corner_tag $corner
    set libs [cell_libs]
    foreach master [macro_masters] {
      lappend libs [file join $::lib_dir $master.lib]
    }
    if {$::level eq "rme_top"} {
      lappend libs [file join $::build_dir rme_core views rme_core_[string tolower $corner].lib]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  set ::corner_tag $kept
}

# The grade's derates in the SDC are those of the session's first corner, SS,
# whose aging derate the FF corner does not have. In a session of both, the
# FF library cells get the grade's FF derates of their own, so that hold is
# not padded for aging that FF never sees (net derates stay those of SS).
rename read_constraints read_session_constraints
proc read_constraints {} {
  read_session_constraints
  if {$::stage ni {10_cts_repair 11_shift_hold 12_route_global} || [llength $::repair_corners] < 2} {
    return
  }
  set handle [open [file join $::grade_dir grade.sdc]]
  set text [read $handle]
  close $handle
  if {![regexp {fast \{\s*set grade_late ([0-9.]+)\s*set grade_early ([0-9.]+)} $text -> late early]} {
    error "no fast derates in grade.sdc"
  }
  set cells [get_lib_cells -quiet {*_FF_nldm_*/*}]
  if {![llength $cells]} {
    error "no FF library cells loaded"
  }
  set_timing_derate -late -cell_delay $late $cells
  set_timing_derate -early -cell_delay $early $cells
  puts "FF library cells derated $late late, $early early"
}

# grade limits and layers, from the files the grade set-up writes
set grade_dir [env_or GRADE_DIR [file join $build_dir grade]]

proc grade_value {file pattern} {
  set handle [open [file join $::grade_dir $file]]
  set text [read $handle]
  close $handle
  if {![regexp -- $pattern $text -> value]} {
    error "no match for '$pattern' in $file"
  }
  return $value
}

set clock_slew_limit [grade_value grade.sdc {set_max_transition -clock_path ([0-9.]+)}]
set trunk_layers [split [grade_value $level.layers.tcl {-clock (\S+)}] -]
set signal_layers [split [grade_value $level.layers.tcl {-signal (\S+)}] -]

# the router's own commands, where the make include names them
if {[env_or PNR_ROUTE_HOOKS ""] ne ""} {
  source $::env(PNR_ROUTE_HOOKS)
}

# The detailed router left short detours of the trunk nets on M3 and M4 at
# the core's north edge and on M4 and M5 north of the top's cores, where the
# trunk layers were crowded, so each routing stage keeps the trunk nets on
# their layers except on the way into a pin.
proc keep_trunk_layers {} {
  set names [lmap net [trunk_nets] {$net getName}]
  if {![llength [info procs keep_layers]]} {
    puts "clock trunk nets: this router keeps no layer range by net"
    return
  }
  if {[llength $names]} {
    keep_layers [get_nets $names] [join $::trunk_layers -]
  }
  puts "clock trunk nets kept on [join $::trunk_layers -]: [llength $names]"
}

# estimates with the clock on its trunk
proc estimate_placed {} {
  set_wire_rc -clock -layer [lindex $::trunk_layers 0]
  estimate_parasitics -placement
}

# The functional SDC holds scan enable and test mode constant, and the timer
# then sees no slew on their nets, which sign-off still judges. Limits are
# repaired with the two ports free.
proc repair_limits {margin} {
  set held [get_ports -quiet {scan_en test_mode}]
  set value [expr {[string match *shift* [env_or PNR_SDC ""]] ? 1 : 0}]
  unset_case_analysis $held
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis $value $held
}

proc place_fillers {} {
  set fillers {}
  foreach tag $::vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  supply_connect
}

# master and place of every cell but fillers
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Sign-off wants a buffer between every port that switches and the logic.
# Ports whose net reaches any cell other than a buffer or an inverter get one
# beside the pin; returns the count (with count_only, only counts them).
proc buffer_bare_ports {{count_only 0}} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  # numbers go on from the highest one in use
  set buffered 0
  foreach inst [$block getInsts] {
    if {[regexp {^port_buffer_(\d+)$} [$inst getName] -> number] && $number > $buffered} {
      set buffered $number
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    # A port is bare when any cell on its net is not a buffer or an inverter:
    # such a net needs a buffer of its own between the port and the logic.
    set inside [$net getITerms]
    set bare 0
    foreach iterm $inside {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    if {$count_only} {
      incr added
      continue
    }
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_[incr buffered]"]
    set inner [odb::dbNet_create $block "port_net_$buffered"]
    foreach iterm $inside {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer on [$bterm getName]"
    incr added
  }
  return $added
}

# The incremental session keeps the wires of nets whose pins a resized or
# moved cell shifted, clock nets among them, so those wires go first.
proc clear_moved_wires {before} {
  set block [ord::get_db_block]
  set cleared 0
  dict for {name state} [placed_cells] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "ECO: wires of $cleared nets taken off"
}

# One ECO round on the routed layout, on extracted wires: where setup, hold
# or a limit fails, repair, incremental routing and fill again. Returns 1 if
# it changed the layout, 0 if nothing failed. A command given as report
# runs on the first extracted wires.
proc eco_round {setup_margin hold_margin {report ""}} {
  set_extraction_rules_file [file join $::platform_dir rcx_patterns.rules]
  extract_parasitics -for_timing
  report_summary extracted
  if {$report ne ""} {
    {*}$report
  }

  set held [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $held
  set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis [expr {[string match *shift* [env_or PNR_SDC ""]] ? 1 : 0}] $held
  set worst_setup [sta::worst_slack -max]
  set worst_hold [sta::worst_slack -min]
  puts [format "ECO: setup %.1f, hold %.1f, slew and load faults %d" $worst_setup $worst_hold $limit_faults]
  set bare_ports [expr {[info exists ::eco_port_buffers] && $::eco_port_buffers ? [buffer_bare_ports 1] : 0}]
  if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && $limit_faults == 0 && $bare_ports == 0} {
    return 0
  }

  remove_fillers
  set before [placed_cells]
  global_route -start_incremental
  repair_limits 5
  if {$worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  if {$worst_hold < $hold_margin} {
    set swap_floor [expr {[info exists ::eco_hold_swap_floor] ? $::eco_hold_swap_floor : $setup_margin}]
    # a level may try slower flavours before hold buffers (eco_hold_swaps_first)
    if {[info exists ::eco_hold_swaps_first] && $::eco_hold_swaps_first} {
      vt_swap hold $hold_margin $swap_floor
    }
    if {[sta::worst_slack -min] < $hold_margin} {
      repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    }
    if {[sta::worst_slack -min] < $hold_margin} {
      vt_swap hold $hold_margin $swap_floor
    }
  }

  # hold buffers in front of SRAM pins can break the slew limit
  repair_limits 5
  # Setup repair took the buffers off 18 of the top's input ports, and
  # sign-off wants one at each: a level may ask for them back (eco_port_buffers).
  if {[info exists ::eco_port_buffers] && $::eco_port_buffers} {
    puts "ECO: port buffers added again: [buffer_bare_ports]"
    supply_connect
  }
  detailed_placement

  clear_moved_wires $before
  global_route -end_incremental
  detailed_route -output_drc [file join $::report_dir ${::stage}_route_drc.rpt] -verbose 1
  place_fillers
  check_placement -verbose -report_file_name [file join $::report_dir ${::stage}_placement_faults.txt]

  extract_parasitics -for_timing
  # a level may end the round with faster flavours on the paths that the
  # routed wires left short of the setup margin (eco_setup_flavours)
  if {[info exists ::eco_setup_flavours] && $::eco_setup_flavours && [sta::worst_slack -max] < $setup_margin} {
    vt_swap setup $setup_margin $hold_margin
  }
  report_summary repaired
  return 1
}

# Routing repairs after the incremental routes of the ECO rounds, which left
# a few router markers and short dips of the clock trunk below its layers
# (the core's one marker and a 0.14 um jog on M4 after the first round, and
# a detour of clknet_u_core1_9 on M4 and M5 after the top's window round in
# R41): the nets concerned lose their wires and are routed again, with the
# trunk nets kept on their layers, until none is left.

# Whether a wire or via below the trunk layers is pin access: within 1 um of
# the outline of a cell or port pin on the net, or, for a wire, spanned from
# end to end by such reaches along its length.
proc pin_access {box windows reach is_via} {
  lassign $box x0 y0 x1 y1
  foreach window $windows {
    lassign $window a b c d
    if {$x0 >= $a - $reach && $y0 >= $b - $reach && $x1 <= $c + $reach && $y1 <= $d + $reach} {
      return 1
    }
  }
  if {$is_via} {
    return 0
  }
  set horizontal [expr {$y1 - $y0 <= $x1 - $x0}]
  set spans {}
  foreach window $windows {
    lassign $window a b c d
    if {$horizontal} {
      if {$y0 >= $b - $reach && $y1 <= $d + $reach} {
        lappend spans [list [expr {$a - $reach}] [expr {$c + $reach}]]
      }
    } elseif {$x0 >= $a - $reach && $x1 <= $c + $reach} {
      lappend spans [list [expr {$b - $reach}] [expr {$d + $reach}]]
    }
  }
  set reached [expr {$horizontal ? $x0 : $y0}]
  set end [expr {$horizontal ? $x1 : $y1}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reached} {
      break
    }
    set reached [expr {max($reached, $high)}]
  }
  return [expr {$reached >= $end}]
}

# the nets into the cores' clock pins, which belong to the trunk though they
# end on no register
proc core_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rme_core"} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Trunk nets with wire or vias below the trunk layers that are not pin access.
# On the trunk nets proper a shape also counts when it lies farther than 1 um
# from every pin's centre, the older test, so that layouts it passed route as
# before.
proc trunk_dips {} {
  set lowest [[[ord::get_db_tech] findLayer [lindex $::trunk_layers 0]] getRoutingLevel]
  set reach [expr {1 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set core_nets [core_clock_nets]
  set nets {}
  foreach net [concat [trunk_nets] $core_nets] {
    set core_net [expr {$net in $core_nets}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set windows {}
    set pins {}
    foreach iterm [$net getITerms] {
      set outline [[$iterm getInst] getBBox]
      lappend windows [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
      lassign [$iterm getAvgXY] ok x y
      lappend pins [list $x $y]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [$shape getTechLayer]
      set is_via [$shape isVia]
      if {$is_via} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      }
      if {[$layer getRoutingLevel] >= $lowest} {
        continue
      }
      set near 0
      foreach pin $pins {
        lassign $pin x y
        if {$x >= [$shape xMin] - $reach && $x <= [$shape xMax] + $reach &&
            $y >= [$shape yMin] - $reach && $y <= [$shape yMax] + $reach} {
          set near 1
          break
        }
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {(!$near && !$core_net) || ![pin_access $box $windows $reach $is_via]} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# nets named in the router's rule check, each with the layer of its marker
proc marker_nets {report} {
  detailed_route -check_only -output_drc $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {all sources layer} [regexp -all -inline {srcs: ([^\n]*)\n[^\n]* on Layer (\S+)} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      dict set nets $name $layer
    }
  }
  return $nets
}

# A net whose marker comes back after its new route (the core's one net
# jogged between two M6 tracks with two V5 cuts 64 nm apart, at another place
# each time) is then kept below the marker's layer.
proc repair_routes {} {
  set block [ord::get_db_block]
  set trunk_names [lmap net [trunk_nets] {$net getName}]
  set rerouted {}
  for {set round 1} {$round <= 3} {incr round} {
    set dips [trunk_dips]
    set marked [marker_nets [file join $::report_dir ${::stage}_before_$round.rpt]]
    set nets [lsort -unique [concat $dips [dict keys $marked]]]
    puts "route repair $round: trunk nets below their layers: [llength $dips] ($dips), nets at router markers: [dict size $marked] ($marked)"
    if {![llength $nets]} {
      break
    }
    dict for {name layer} $marked {
      if {$name ni $rerouted || $name in $trunk_names} {
        continue
      }
      set level [string range $layer 1 end]
      set highest [expr {[string index $layer 0] eq "V" ? $level : $level - 1}]
      if {$highest > [string range [lindex $::signal_layers 0] 1 end]} {
        keep_layers [get_nets $name] "[lindex $::signal_layers 0]-M$highest"
        puts "route repair $round: $name kept on [lindex $::signal_layers 0] to M$highest"
      }
    }
    # the cores' clock nets are kept on the trunk layers once they dip
    foreach name $dips {
      if {$name ni $trunk_names} {
        keep_layers [get_nets $name] [join $::trunk_layers -]
        puts "route repair $round: $name kept on [join $::trunk_layers -]"
      }
    }
    lappend rerouted {*}$nets
    remove_fillers
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $::report_dir ${::stage}_route_drc_$round.rpt] -verbose 1
    place_fillers
  }
  puts "route repair: trunk nets below their layers [llength [trunk_dips]], nets at router markers [dict size [marker_nets [file join $::report_dir ${::stage}_after.rpt]]]"
}

# The cores' scan inputs are timed at the top only through the setup and
# hold arcs of the core's timing views. Every such pin gets its worst hold
# and setup slack in a report; a pin with no timed path means views without
# those arcs, which would leave the chain heads behind it unrepaired, so the
# stage stops there.
proc report_core_scan_inputs {name} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rme_core"} {
      foreach pin [get_pins -quiet "[$inst getName]/scan_in*"] {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    return
  }
  set file [file join $::report_dir ${::stage}_core_scan_inputs_$name.txt]
  set out [open $file w]
  puts $out "level $::level, stage $::stage, corner $::corner_tag, [file tail [env_or PNR_SDC {}]]"
  puts $out [format "%-24s %10s %10s" pin "hold (ps)" "setup (ps)"]
  set untimed {}
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set hold [find_timing_paths -path_delay min -to $pin]
    set setup [find_timing_paths -path_delay max -to $pin]
    if {![llength $hold] || ![llength $setup]} {
      lappend untimed $pin_name
      puts $out [format "%-24s %10s %10s" $pin_name - -]
      continue
    }
    puts $out [format "%-24s %10.1f %10.1f" $pin_name [get_property [lindex $hold 0] slack] [get_property [lindex $setup 0] slack]]
  }
  close $out
  set handle [open $file]
  puts [read $handle]
  close $handle
  if {[llength $untimed]} {
    error "no timed path to [llength $untimed] core scan inputs: [join $untimed {, }]"
  }
}

# ECO round in scan shift. Setup is met by far at the shift clock. The
# functional data pins had their hold repaired in the functional rounds,
# where setup bounds it, so here only the scan paths count: the chain links
# and the paths into the cores' scan inputs, reported before and after.
proc shift_eco_round {hold_margin} {
  set_false_path -hold -to [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"]
  eco_round -1000 $hold_margin {report_core_scan_inputs before}
  report_core_scan_inputs after
}

# Threshold flavours for hold or setup. The hold repair adds buffers only,
# and leaves a path whose setup slack is smaller than a buffer's delay (the
# top's ray_valid to u_ray_queue.stored[3], -0.4 ps of hold against 18.4 ps
# of setup at SS). The setup repair works on estimates for the wires it
# changes, and the routed wires left the top's load_valid to
# u_load_path.in_ready at +2.2 ps against a margin of 15 after the last
# round. On each path short of the margin one cell takes the next flavour of
# the same footprint, slower for hold (SLVT to LVT, LVT to RVT) and faster
# for setup (RVT to LVT, LVT to SLVT), whose pins and outline are the same,
# so no wire changes. Of the cells whose change leaves at least floor ps of
# the other check's slack at their output, the one that gains the most is
# taken, and a path where no cell qualifies is left as it is. The SLVT share
# stays under its limit, which the own checks measure.
proc vt_swap {check margin floor} {
  if {$check eq "hold"} {
    set delay min
    set other setup
    set other_delay max
    set next_flavour {SL L L R}
    set change "slow down"
    set path_count 20
    set passes 100
  } elseif {$check eq "setup"} {
    set delay max
    set other hold
    set other_delay min
    set next_flavour {R L L SL}
    set change "speed up"
    set path_count 50
    set passes 200
  } else {
    error "vt_swap: check is '$check', not hold or setup"
  }

  set block [ord::get_db_block]
  set given_up {}
  set swaps 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach end [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -slack_max $margin] {
      set endpoint_object [get_property $end endpoint]
      set endpoint [get_full_name $endpoint_object]
      if {[dict exists $given_up $endpoint]} {
        continue
      }
      set slack [get_property $end slack]
      set best ""
      set best_slack $slack
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
          continue
        }
        set old [$inst getMaster]
        if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [$old getName] -> stem flavour] || ![dict exists $next_flavour $flavour]} {
          continue
        }
        set new [[ord::get_db] findMaster ${stem}[dict get $next_flavour $flavour]]
        if {$new eq "NULL"} {
          continue
        }
        $inst swapMaster $new
        set other_slack [get_property $pin slack_$other_delay]
        set gained [get_property $endpoint_object slack_$delay]
        $inst swapMaster $old
        if {$other_slack >= $floor && $gained > $best_slack} {
          set best_slack $gained
          set best [list $inst $new $other_slack]
        }
      }
      if {$best eq ""} {
        dict set given_up $endpoint 1
        puts [format "ECO: $check at %s stays %.1f ps: no cell on its path can $change" $endpoint $slack]
        continue
      }
      lassign $best inst new other_slack
      puts [format "ECO: $check flavour %s %s -> %s: $check at %s %.1f -> %.1f ps, $other at the cell %.1f ps" \
        [$inst getName] [[$inst getMaster] getName] [$new getName] $endpoint $slack $best_slack $other_slack]
      $inst swapMaster $new
      incr swaps
      set changed 1
    }
    if {!$changed} {
      break
    }
  }
  puts [format "ECO: %d flavour changes for $check, worst $check %.1f ps" $swaps [sta::worst_slack -$delay]]
}

proc report_summary {name} {
  set file [file join $::report_dir ${::stage}_$name.txt]
  set out [open $file w]
  puts $out "level $::level, stage $::stage, corner $::corner_tag"
  close $out
  report_worst_slack -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_design_area >> $file
  report_clock_skew -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set handle [open $file]
  puts [read $handle]
  close $handle
}

# clock nets above the leaf buffers: they reach no register or macro clock pin
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential])} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}
