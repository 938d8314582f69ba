# Flat timing of the top with the cores linked in, one corner and mode

source [file join [file dirname [info script]] session.tcl]

set started [clock seconds]
load_netlists
read_all_parasitics [setting CHECK_PARASITICS]
read_mode_constraints

# The SDC's port loads come after the parasitics, and are timed only once
# the top's own parasitics are read again.
set top_parasitics [lindex [setting CHECK_PARASITICS] 0]
if {![string match *=* $top_parasitics]} {
  read_parasitics $top_parasitics
}
puts "loaded in [expr {[clock seconds] - $started}] s"

set tag "$mode $corner"
set failed 0
foreach {check min_max} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $min_max] * 1e12}]
  puts [format "flat timing %s %s: WNS %.1f ps, TNS %.1f ps" $tag $check $worst $total]
  if {$worst < 0} {
    incr failed
    report_checks -path_delay $min_max -group_path_count 5 -format end -digits 1
  }
}

puts "checked in [expr {[clock seconds] - $started}] s"
if {$failed} {
  fail "flat timing $tag: negative slack"
}
puts "PASS: flat timing $tag"
