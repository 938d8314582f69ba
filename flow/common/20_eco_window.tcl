# Last ECO on the routed layout, for endpoints that miss the hold margin at
# SS while their setup slack is too small for a hold buffer. At the top's
# input ports the grade's derates act on some 600 ps of clock tree on both
# the launch reference and the capturing register, with no common path to
# credit, so setup and hold leave a window of a few ps on such a path
# (load_valid to u_load_path.in_ready, -5.7 ps of hold at sign-off in R37
# against +4.3 ps of setup). Faster cells widen the window and
# a stronger register moves it towards hold, so on the worst hold path each
# cell, register included, may take another size or flavour of its own
# function, or of the buffers, and the change that raises the lesser of the
# two margins most is kept, while no other endpoint drops below them. An
# endpoint stays in the round until no change raises its lesser margin, since
# the change that met hold can leave setup below its margin, and sign-off
# reads both a few ps below the flow.

source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
open_previous

# a level asks for this round (window_eco)
if {![info exists window_eco] || !$window_eco} {
  puts "window ECO: not asked for at this level"
} else {
  routing_layers
  keep_trunk_layers
  set block [ord::get_db_block]

  # the level's hold margin, and its window setup margin
  set hold_target [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 0}]
  set setup_target [expr {[info exists window_setup_margin] ? $window_setup_margin : 0}]

  set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
  extract_parasitics -for_timing
  report_summary extracted

  # masters that may replace a cell: the same function in another size or
  # flavour, and any buffer for a buffer
  set buffers {BUF HB1 HB2 HB3 HB4}
  proc function_of {name} {
    if {![regexp {^([A-Z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function]} {
      return ""
    }
    if {$function in $::buffers} {
      return BUF
    }
    return $function
  }
  set by_function {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set function [function_of [$master getName]]
      if {$function ne ""} {
        dict lappend by_function $function $master
      }
    }
  }

  proc on_port {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
        return 1
      }
    }
    return 0
  }

  proc margin {endpoint} {
    set setup [get_property $endpoint slack_max]
    set hold [get_property $endpoint slack_min]
    return [expr {min($setup - $::setup_target, $hold - $::hold_target)}]
  }

  # the least of the other endpoints' margins, which a change must not lower
  proc design_floor {} {
    return [expr {min([sta::worst_slack -max] - $::setup_target, [sta::worst_slack -min] - $::hold_target)}]
  }

  # endpoints taken into the round: the worst hold endpoint below the hold
  # margin, and those worked on before
  set before [placed_cells]
  set changed {}
  set given_up {}
  set worked {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set candidates {}
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path ne "" && [get_property $path slack] < $hold_target} {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {![dict exists $given_up $name]} {
        dict set worked $name $pin
      }
    }
    dict for {name pin} $worked {
      if {![dict exists $given_up $name]} {
        lappend candidates $name [margin $pin]
      }
    }
    if {![llength $candidates]} {
      break
    }
    set endpoint_name [lindex [lsort -real -stride 2 -index 1 $candidates] 0]
    set endpoint [dict get $worked $endpoint_name]
    set start [margin $endpoint]
    set others [expr {min(0.0, [design_floor])}]

    # cells on the endpoint's hold and setup paths, and the register at its end
    set insts {}
    foreach delay {min max} {
      set path [lindex [find_timing_paths -path_delay $delay -to $endpoint] 0]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && $inst ni $insts} {
          lappend insts $inst
        }
      }
    }

    set best ""
    set best_margin $start
    foreach inst $insts {
      set old [$inst getMaster]
      set function [function_of [$old getName]]
      if {$function eq "" || ![dict exists $by_function $function]} {
        continue
      }
      set port_cell [on_port $inst]
      foreach master [dict get $by_function $function] {
        # sign-off wants a plain buffer at each port
        if {$port_cell && ![string match BUF* [$master getName]]} {
          continue
        }
        if {$master eq $old || [catch {$inst swapMaster $master}]} {
          continue
        }
        set gained [margin $endpoint]
        set floor [design_floor]
        $inst swapMaster $old
        if {$gained > $best_margin && ($floor >= $others || $floor >= $gained)} {
          set best_margin $gained
          set best [list $inst $master]
        }
      }
    }
    if {$best eq ""} {
      dict set given_up $endpoint_name 1
      puts [format "window ECO: %s stays at setup %.1f, hold %.1f ps" $endpoint_name \
        [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
      continue
    }
    lassign $best inst master
    set old_name [[$inst getMaster] getName]
    $inst swapMaster $master
    puts [format "window ECO: %s %s -> %s: %s setup %.1f, hold %.1f ps" [$inst getName] $old_name \
      [$master getName] $endpoint_name [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
    lappend changed [$inst getName]
  }
  puts "window ECO: [llength $changed] cells changed"

  if {[llength $changed]} {
    remove_fillers
    global_route -start_incremental
    # only the changed cells move
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    supply_connect
    clear_moved_wires $before
    global_route -end_incremental
    detailed_route -output_drc [file join $report_dir ${stage}_route_drc.rpt] -verbose 1
    place_fillers
    repair_routes
    check_placement -verbose -report_file_name [file join $report_dir ${stage}_placement_faults.txt]
    extract_parasitics -for_timing
    report_summary repaired
  }
}
save_stage
