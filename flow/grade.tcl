#!/usr/bin/env tclsh
# Writes the grade's constraints and flow settings from the installed kit.
# Usage: tclsh flow/grade.tcl [OUT_DIR]   (default build/grade)

proc fail {message} {
    puts stderr "grade: $message"
    exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set out_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/grade"}]

# kit files
set lib_dir [file join $platform lib NLDM]
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set vts {L R SL}
set flavours {LVT RVT SLVT}
set groups {AO INVBUF OA SEQ SIMPLE}
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set srams {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}

proc cell_lib {corner flavour group} {
    global lib_dir dates
    set name "asap7sc7p5t_${group}_${flavour}_${corner}_nldm_[dict get $dates $group].lib"
    if {$group ne "SEQ"} {
        append name .gz
    }
    return [file join $lib_dir $name]
}

set needed [list $tech_lef]
foreach corner {SS TT FF} {
    foreach flavour $flavours {
        foreach group $groups {
            lappend needed [cell_lib $corner $flavour $group]
        }
    }
}
foreach sram $srams {
    lappend needed [file join $lib_dir $sram.lib] [file join $platform lef $sram.lef]
}
foreach vt $vts {
    lappend needed [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set missing [lmap path $needed {expr {[file readable $path] ? [continue] : $path}}]
if {[llength $missing]} {
    fail "kit files missing:\n  [join $missing "\n  "]"
}

# Liberty text, plain or gzip
proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom ascii $data]
}

# Tightest transition limit of a library, in ps
proc tightest_transition {path} {
    set text [read_text $path]
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        fail "$path: no time_unit"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set limits [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text]
    if {![llength $limits]} {
        fail "$path: no transition limit"
    }
    set least Inf
    foreach {match value} $limits {
        set least [expr {min($least, $value * $scale)}]
    }
    return $least
}

# Grade limits, ps
set data_transition 70.0
set clock_transition 45.0

set kit_least Inf
foreach path $needed {
    if {[string match *.lef $path]} continue
    set least [tightest_transition $path]
    set kit_least [expr {min($kit_least, $least)}]
    if {$least < $data_transition} {
        fail "[file tail $path] limits transition to $least ps, tighter than the grade's $data_transition ps"
    }
}

# Derates by corner: SS carries the 7% aging derate (1.07) on top of the 5% OCV (1.05).
# The SRAMs have a typical view only, so they take 10% more at every corner.
set derates [dict create \
    slow    {late 1.1235 early 0.95} \
    typical {late 1.05 early 0.95} \
    fast    {late 1.05 early 0.95}]
set sram_extra 0.10

# Layers by level: {signal min, max} and {clock trunk min, max}. Signal wires
# start on M2, as in the kit's stock flow: M1 holds the cells' pins and the
# router's access to them. Signal wires on M1 ran across cell pins, and one
# broke V0.M1.AUX.3 (V0 as wide as its M1) in the core's GDS.
set levels [dict create \
    rme_core {signal {M2 M6} clock {M5 M6}} \
    rme_top  {signal {M2 M7} clock {M6 M7}}]

set lef_text [read_text $tech_lef]
set routing [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+ROUTING} $lef_text]
set routing_layers [lmap {match name} $routing {set name}]
dict for {level layers} $levels {
    foreach layer [concat {*}[dict values $layers]] {
        if {$layer ni $routing_layers} {
            fail "$level: $layer is no routing layer of [file tail $tech_lef]"
        }
    }
}

file mkdir $out_dir

# Constraints
set sdc [open [file join $out_dir grade.sdc] w]
puts $sdc "# Grade derates and transition limits, ps; written by flow/grade.tcl from $platform"
puts $sdc ""
puts $sdc "# corner: ::grade_corner, else the sign-off role, else slow"
puts $sdc "if {\[info exists ::grade_corner\]} {"
puts $sdc "  set grade_role \$::grade_corner"
puts $sdc "} elseif {\[info exists ::env(SIGNOFF_ROLE)\]} {"
puts $sdc "  set grade_role \$::env(SIGNOFF_ROLE)"
puts $sdc "} else {"
puts $sdc "  set grade_role slow"
puts $sdc "}"
puts $sdc "switch -- \$grade_role {"
dict for {role pair} $derates {
    set late [dict get $pair late]
    set early [dict get $pair early]
    set sram_late [format %.5g [expr {$late * (1.0 + $sram_extra)}]]
    set sram_early [format %.5g [expr {$early * (1.0 - $sram_extra)}]]
    puts $sdc "  $role {"
    puts $sdc "    set grade_late $late"
    puts $sdc "    set grade_early $early"
    puts $sdc "    set grade_sram_late $sram_late"
    puts $sdc "    set grade_sram_early $sram_early"
    puts $sdc "  }"
}
puts $sdc "  default {"
puts $sdc "    error \"grade.sdc: unknown corner role \$grade_role\""
puts $sdc "  }"
puts $sdc "}"
puts $sdc ""
puts $sdc "# derates on cells and nets, clock and data"
puts $sdc "set_timing_derate -late -cell_delay \$grade_late"
puts $sdc "set_timing_derate -early -cell_delay \$grade_early"
puts $sdc "set_timing_derate -late -net_delay \$grade_late"
puts $sdc "set_timing_derate -early -net_delay \$grade_early"
puts $sdc ""
puts $sdc "# The SRAMs have only a typical view, so their own delays take 10% more."
puts $sdc "foreach grade_sram {$srams} {"
puts $sdc "  set grade_cells \[get_lib_cells -quiet */\$grade_sram\]"
puts $sdc "  if {\[llength \$grade_cells\]} {"
puts $sdc "    set_timing_derate -late -cell_delay \$grade_sram_late \$grade_cells"
puts $sdc "    set_timing_derate -early -cell_delay \$grade_sram_early \$grade_cells"
puts $sdc "  }"
puts $sdc "}"
puts $sdc ""
puts $sdc "# transition limits, tighter than the kit's [format %g $kit_least] ps"
puts $sdc "set_max_transition $data_transition \[current_design\]"
puts $sdc "set_max_transition -clock_path $clock_transition \[all_clocks\]"
close $sdc

# Flow settings by level. The flow has no variable for the clock layers:
# it sources the layers file (set_routing_layers) where it sets up routing.
dict for {level layers} $levels {
    lassign [dict get $layers signal] signal_min signal_max
    lassign [dict get $layers clock] clock_min clock_max
    set tcl [open [file join $out_dir $level.layers.tcl] w]
    puts $tcl "# Routing and clock trunk layers of $level; written by flow/grade.tcl"
    puts $tcl "set_routing_layers -signal $signal_min-$signal_max -clock $clock_min-$clock_max"
    close $tcl

    set mk [open [file join $out_dir $level.mk] w]
    puts $mk "# Grade settings of $level; written by flow/grade.tcl"
    puts $mk "export MIN_ROUTING_LAYER = $signal_min"
    puts $mk "export MAX_ROUTING_LAYER = $signal_max"
    puts $mk "export GRADE_CLOCK_MIN_LAYER = $clock_min"
    puts $mk "export GRADE_CLOCK_MAX_LAYER = $clock_max"
    puts $mk "export GRADE_DIR = [file normalize $out_dir]"
    puts $mk "export GRADE_LAYERS_TCL = [file normalize [file join $out_dir $level.layers.tcl]]"
    puts $mk "export GRADE_MAX_SLEW_DATA_PS = $data_transition"
    puts $mk "export GRADE_MAX_SLEW_CLOCK_PS = $clock_transition"
    close $mk
}

# Liberty lists for synthesis and the flow, by corner
foreach {corner role} {SS slow TT typical FF fast} {
    set list [open [file join $out_dir liberty.$role.txt] w]
    foreach flavour $flavours {
        foreach group $groups {
            puts $list [cell_lib $corner $flavour $group]
        }
    }
    foreach sram $srams {
        puts $list [file join $lib_dir $sram.lib]
    }
    close $list
}

puts "grade: wrote [file normalize $out_dir] (kit's tightest transition limit [format %g $kit_least] ps)"
