# gatesyn script: gatesyn tools/synth.tcl LEVEL   (rme_core or rme_top, run from the project root)

set level [lindex $argv 0]
if {$level ni {rme_core rme_top}} {
    error "synth.tcl: level must be rme_core or rme_top, not '$level'"
}
set out_dir build/$level/synth
set grade_dir [file normalize build/grade]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Libraries, SS: standard cells first (they set ps), SRAMs last
set liberty_list [file join $grade_dir liberty.slow.txt]
if {![file readable $liberty_list]} {
    error "synth.tcl: $liberty_list is missing; run 'make grade' first"
}
set channel [open $liberty_list]
set liberty_files [split [string trim [read $channel]] "\n"]
close $channel

# RVT first, then LVT and SLVT: of two equal names the first counts
set ordered {}
foreach flavour {RVT LVT SLVT} {
    foreach path $liberty_files {
        if {[string match "*_${flavour}_SS_*" [file tail $path]]} {
            lappend ordered $path
        }
    }
}
foreach path $liberty_files {
    if {$path ni $ordered} {
        lappend ordered $path
    }
}

# Cells without a scan twin, latches, and the platform's own bars.
# ICGs come only from clock_gate instances; synthesis infers none.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}

foreach path $ordered {
    read_liberty -dont_use $dont_use $path
}

# The hardened core at the top: its slow view once the core has one,
# else a black box of its RTL ports.
set core_view build/rme_core/views/rme_core_ss.lib
set files [glob -nocomplain rtl/common/*.sv]
set package rtl/common/rme_pkg.sv
set files [concat [list $package] [lsearch -all -inline -not -exact [lsort $files] $package]]
if {$level eq "rme_core"} {
    set files [concat $files [lsort [glob -nocomplain rtl/core/*.sv]]]
} else {
    set files [concat $files [lsort [glob -nocomplain rtl/top/*.sv]]]
    if {[file readable $core_view]} {
        read_liberty $core_view
    } elseif {[file readable rtl/core/rme_core.sv]} {
        lappend files rtl/core/rme_core.sv
        read_rtl -blackbox rme_core
    } else {
        error "synth.tcl: neither $core_view nor rtl/core/rme_core.sv exists"
    }
}
if {![file readable rtl/[string range $level 4 end]/$level.sv]} {
    error "synth.tcl: rtl/[string range $level 4 end]/$level.sv is missing"
}

# The SRAMs are kit macros: their wrappers' instances stay boxes by Liberty.
read_rtl -top $level -ignore_assertions {*}$files

# Registers keep their names and polarity, and none is joined or dropped
# for being constant or equal from reset, so that equivalence to the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Constraints: the functional SDC, with sign-off's port-budget procedures and the grade.
# Port budgets go on virtual clocks here, which gatesyn times from the registers' clock.
set ::env(GRADE_DIR) $grade_dir
set synthesis_port_clocks 1
read_sdc -read_dir /opt/signoff -read_dir $grade_dir constraints/$level.func.sdc

# Clock gates that are always on are dropped unless touched.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize
report_results
report_estimate -path_count 10 > $out_dir/$level.estimate.txt
report_cell_usage > $out_dir/$level.cells.txt
write_netlist $out_dir/$level.synth.v
