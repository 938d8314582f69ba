# Last routing repairs on the routed layout. The ECO rounds' incremental
# routes left a few router markers and short dips of the clock trunk below
# its layers (the core's one marker and a 0.14 um jog on M4 after the first
# round), so the nets concerned lose their wires and are routed again, with
# the trunk nets kept on their layers, until none is left.

source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
open_previous
routing_layers
keep_trunk_layers
set block [ord::get_db_block]
set lowest [[[ord::get_db_tech] findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set reach [expr {1 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

# trunk nets with wire or vias below the trunk layers farther than 1 um from
# every pin of the net, ports included
proc trunk_dips {} {
  set nets {}
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      lappend pins [list $x $y]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      }
      if {[$layer getRoutingLevel] >= $::lowest} {
        continue
      }
      set near 0
      foreach pin $pins {
        lassign $pin x y
        if {$x >= [$shape xMin] - $::reach && $x <= [$shape xMax] + $::reach &&
            $y >= [$shape yMin] - $::reach && $y <= [$shape yMax] + $::reach} {
          set near 1
          break
        }
      }
      if {!$near} {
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
set rerouted {}
for {set round 1} {$round <= 3} {incr round} {
  set dips [trunk_dips]
  set marked [marker_nets [file join $report_dir ${stage}_before_$round.rpt]]
  set nets [lsort -unique [concat $dips [dict keys $marked]]]
  puts "route repair $round: trunk nets below their layers: [llength $dips] ($dips), nets at router markers: [dict size $marked] ($marked)"
  if {![llength $nets]} {
    break
  }
  dict for {name layer} $marked {
    if {$name ni $rerouted || [lsearch -exact [trunk_nets] [$block findNet $name]] >= 0} {
      continue
    }
    set level [string range $layer 1 end]
    set highest [expr {[string index $layer 0] eq "V" ? $level : $level - 1}]
    if {$highest > [string range [lindex $signal_layers 0] 1 end]} {
      keep_layers [get_nets $name] "[lindex $signal_layers 0]-M$highest"
      puts "route repair $round: $name kept on [lindex $signal_layers 0] to M$highest"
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
  detailed_route -output_drc [file join $report_dir ${stage}_route_drc_$round.rpt] -verbose 1
  place_fillers
}
puts "route repair: trunk nets below their layers [llength [trunk_dips]], nets at router markers [dict size [marker_nets [file join $report_dir ${stage}_after.rpt]]]"

set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
report_summary repaired
save_stage
