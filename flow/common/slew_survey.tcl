# Slews of a routed DEF on OpenROAD's extraction and timer, those that
# sign-off reads. Writes each data pin over the limit less a margin, with its
# slew in ps, to PNR_SURVEY_OUT, and each clock tree pin over the clock
# limit less its own margin to PNR_SURVEY_OUT.clock.

source [file join [file dirname [info script]] route_setup.tcl]

read_lefs
read_libraries
read_def $env(PNR_SURVEY_DEF)
read_constraints

# scan enable and test mode switch in shift, and sign-off judges their nets in both modes
unset_case_analysis [get_ports -quiet {scan_en test_mode}]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $env(PNR_SURVEY_OUT).spef
read_spef $env(PNR_SURVEY_OUT).spef

# the limit less a margin in percent, on data pins only
set limit [grade_value grade.sdc {set_max_transition ([0-9.]+) \[current_design\]}]
set threshold [expr {$limit * (1.0 - [env_or PNR_SLEW_MARGIN 5] / 100.0)}]
set_max_transition $threshold [current_design]
set report $env(PNR_SURVEY_OUT).rpt
report_check_types -max_slew -violators -no_line_splits -digits 2 > $report

set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set out [open $env(PNR_SURVEY_OUT) w]
set count 0
foreach line $lines {
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin slew]} {
    puts $out "$pin\t$slew"
    incr count
  }
}
close $out
puts "slew survey: $count pins over $threshold ps"

# Clock tree pins: the inputs on clock nets over the grade's clock limit,
# less PNR_CLOCK_SLEW_MARGIN percent. This extraction and timer read the same
# clock slews as the own clock slew check on sign-off's parasitics (45.7 ps
# at SS on the same pin, R28), so the margin is 0 by default: a stronger
# driver moves its branch's arrival, and with it the port budgets' reference.
set clock_threshold [expr {$clock_slew_limit * (1.0 - [env_or PNR_CLOCK_SLEW_MARGIN 0] / 100.0)}]
set out [open $env(PNR_SURVEY_OUT).clock w]
set count 0
set checked 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "slew survey: [llength $pin] timing pins for clock pin $name"
    }
    set slew [get_property $pin slew_max]
    incr checked
    if {$slew ne "" && $slew > $clock_threshold} {
      puts $out "[get_full_name $pin]\t$slew"
      incr count
    }
  }
}
close $out
puts "slew survey: $count clock pins over $clock_threshold ps, of $checked"
