# Slack at every endpoint of the routed level, as the flow's timer reads it

source [file join [file dirname [info script]] route_setup.tcl]
read_libraries
read_db [stage_db [lindex $stages end]]
set ::grade_corner [dict get {SS slow TT typical FF fast} $corner_tag]

# The flow's own extraction, as in the final report, unless a SPEF is given
# (PNR_SPEF), which then separates the parasitics from the rest.
set spef [env_or PNR_SPEF ""]
proc load_parasitics {} {
  if {$::spef eq ""} {
    set_extraction_rules_file [file join $::platform_dir rcx_patterns.rules]
    extract_parasitics -for_timing
  } else {
    read_spef $::spef
  }
}

# The flow reads the SDC ahead of the parasitics, so the port budgets'
# reference register is chosen on arrivals without wires. PNR_ENDPOINT_ORDER
# = signoff loads the parasitics first and again after the SDC, as sign-off
# does, so that the choice is made on the routed wires.
set order [env_or PNR_ENDPOINT_ORDER flow]
if {$order eq "signoff"} {
  load_parasitics
}
read_constraints
load_parasitics
puts "parasitics: [expr {$spef eq "" ? "extracted" : $spef}], order $order"

set out_dir [env_or PNR_ENDPOINT_DIR $report_dir]
file mkdir $out_dir
set tag [env_or PNR_ENDPOINT_TAG [string tolower $corner_tag]]

# constraints as read, for the port budgets' reference registers
write_sdc [file join $out_dir constraints_$tag.sdc]

# One line an endpoint within PNR_ENDPOINT_SLACK_MAX ps, its worst path
# only. Launch is the arrival at the startpoint: the clock latency at a
# register, latency and external delay at an input port.
foreach {check min_max} {setup max hold min} {
  set file [file join $out_dir endpoints_${check}_$tag.tsv]
  set out [open $file w]
  puts $out "endpoint\tslack\tarrival\tlaunch\tstartpoint\tclock"
  set ends [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [env_or PNR_ENDPOINT_SLACK_MAX 300]]
  set seen {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    set points [get_property $end points]
    set start [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set startpoint [get_full_name [get_property $end startpoint]]
    set clock [get_full_name [get_property $end endpoint_clock]]
    puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%s\t%s" $endpoint [get_property $end slack] $arrival $start $startpoint $clock]
  }
  close $out
  puts [format "%s %s: %d endpoints, worst %.1f ps, in %s" $check $tag [dict size $seen] [sta::worst_slack -$min_max] $file]
}

# full reports of the worst paths, to follow a difference down to its cells
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance input_pins} -digits 2 \
  > [file join $out_dir paths_setup_$tag.txt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance input_pins} -digits 2 \
  > [file join $out_dir paths_hold_$tag.txt]
