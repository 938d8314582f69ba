# Wire of the clock trunk nets by layer. A trunk net may drop below the trunk
# layers only to reach a buffer pin, so a segment there longer than a couple
# of gcells is counted as a fault.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lowest [[[ord::get_db_tech] findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set stub_limit [expr {2.0 * $dbu}]
array set trunk_wire {}
set faults {}
foreach net [trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    set name [$layer getName]
    if {![info exists trunk_wire($name)]} {
      set trunk_wire($name) 0
    }
    set trunk_wire($name) [expr {$trunk_wire($name) + $length}]
    if {[$layer getRoutingLevel] < $lowest && $length > $stub_limit} {
      lappend faults [format "%s: %.2f um on %s" [$net getName] [expr {$length / double($dbu)}] $name]
    }
  }
}

set out [open [file join $report_dir clock_trunk_layers.txt] w]
puts $out "clock trunk nets: [llength [trunk_nets]], trunk layers [join $trunk_layers -]"
foreach name [lsort [array names trunk_wire]] {
  puts $out [format "%-4s %10.1f um" $name [expr {$trunk_wire($name) / double($dbu)}]]
}
puts $out "segments below [lindex $trunk_layers 0] longer than [expr {$stub_limit / $dbu}] um: [llength $faults]"
foreach fault $faults {
  puts $out "  $fault"
}
close $out
set handle [open [file join $report_dir clock_trunk_layers.txt]]
puts [read $handle]
close $handle
