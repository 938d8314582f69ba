# Slew at every clock tree pin, one corner and mode

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set limit [setting CHECK_SLEW_LIMIT 45]

load_design
read_all_parasitics [setting CHECK_PARASITICS]
read_mode_constraints

set pins [clock_tree_pins]
if {[llength $pins] == 0} {
  fail "no clock tree pin found from the clocks [get_name [all_clocks]]"
}

set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set slew [pin_slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}

set tag "$mode $corner"
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "over  %-6s %-3s %7.1f ps  %s" $mode $corner {*}$entry]
}
puts [format "clock slew %s: %d pins, worst %.1f ps at %s, limit %s ps, %d over" \
  $tag [llength $pins] $worst $worst_pin $limit [llength $over]]
if {[llength $over]} {
  fail "clock slew $tag: [llength $over] pins over $limit ps"
}
puts "PASS: clock slew $tag"
