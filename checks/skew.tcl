# Clock skew over the registers, one corner

source [file join [file dirname [info script]] session.tcl]

set limit [setting CHECK_SKEW_LIMIT]

load_design
read_all_parasitics [setting CHECK_PARASITICS]
read_mode_constraints

# Registers only: macros, and cells that drive a clock (gates, dividers),
# are no sinks of the tree.
proc is_sink {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] == 1 || [get_property $cell is_memory] == 1} {
    return 0
  }
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 0
    }
  }
  return 1
}

proc spread {arrivals} {
  set sorted [lsort -real -index 0 $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}

# Skew is the spread of the arrivals at the active edge, each clock on its
# own. Late and early arrivals are spread apart separately, so that the
# derate between them does not count as skew.
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {![is_sink $pin]} {
        continue
      }
      set pin_name [get_full_name $pin]
      set late_arrival [get_property $pin arrival_max_$edge]
      set early_arrival [get_property $pin arrival_min_$edge]
      if {$late_arrival eq "" || $early_arrival eq ""} {
        puts "FAIL: no clock arrival at $pin_name"
        incr failed
        continue
      }
      lappend late [list $late_arrival $pin_name]
      lappend early [list $early_arrival $pin_name]
    }
  }
  if {[llength $late] == 0} {
    puts "FAIL: clock $name reaches no register"
    incr failed
    continue
  }
  foreach {kind arrivals} [list late $late early $early] {
    lassign [spread $arrivals] skew first last
    puts [format "skew %-5s %-3s %-5s %5d registers: %6.1f ps, from %s to %s (limit %s ps)" \
      $name $corner $kind [llength $arrivals] $skew $first $last $limit]
    if {$skew > $limit} {
      puts [format "FAIL: skew of %s at %s (%s arrivals) is %.1f ps, over %s ps" $name $corner $kind $skew $limit]
      incr failed
    }
  }
}
if {$failed} {
  exit 1
}
puts "PASS: skew at $corner within $limit ps"
