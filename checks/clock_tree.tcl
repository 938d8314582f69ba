# Clock tree pins and their slew

# Every pin that a clock reaches from its source along the timing graph,
# through buffers, inverters, gates and muxes, down to register and macro
# clock pins, where the clock stops.

proc clock_tree_pins {} {
  set found [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend queue $source
    }
  }
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} {
        continue
      }
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        set name [get_full_name $next]
        if {[sta::is_clock $next] && ![dict exists $found $name]} {
          dict set found $name $next
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return [dict values $found]
}

# worst slew of a pin over rise and fall, in the library's unit (ps)
proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}
