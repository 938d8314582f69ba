# Set-up common to the timing checks, from the environment

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

set corner [setting CHECK_CORNER SS]
set mode [setting CHECK_MODE func]
set grade_dir [setting GRADE_DIR build/grade]
set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]

# SS is the slow role with the aging derate, FF the fast and TT the typical
switch -- $corner {
  SS { set ::grade_corner slow }
  TT { set ::grade_corner typical }
  FF { set ::grade_corner fast }
  default { fail "unknown corner $corner" }
}

proc read_corner_libraries {} {
  set list [need_file [file join $::grade_dir liberty.$::grade_corner.txt]]
  set handle [open $list]
  set paths [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $paths] == 0} {
    fail "$list names no Liberty file"
  }
  foreach path $paths {
    read_liberty [need_file $path]
  }

  # hardened blocks, one view a corner (the top's core)
  set tag [string tolower $::corner]
  foreach pattern [setting CHECK_BLOCK_LIBS none] {
    if {$pattern eq "none"} {
      continue
    }
    read_liberty [need_file [string map [list %c $tag] $pattern]]
  }
}

proc read_kit_lefs {} {
  set lef_dir [file join $::platform_dir lef]
  read_lef [need_file [file join $lef_dir asap7_tech_1x_201209.lef]]
  foreach flavour {R L SL} {
    read_lef [need_file [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]]
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
    read_lef [need_file [file join $lef_dir $sram.lef]]
  }
  foreach lef [setting CHECK_BLOCK_LEFS none] {
    if {$lef ne "none"} {
      read_lef [need_file $lef]
    }
  }
}

# Parasitics: a SPEF a corner (%c stands for SS, TT or FF), the word
# "estimate" for placement estimates of a DEF, or "none" for the small
# netlists of the self-test. Only a SPEF is sign-off data.
proc read_parasitics {spec {path_prefix ""}} {
  if {$spec eq "estimate"} {
    source [file join $::platform_dir setRC.tcl]
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, not sign-off data"
    return
  }
  if {$spec eq "none"} {
    puts "parasitics: none, not sign-off data"
    return
  }
  set file [need_file [string map [list %c $::corner] $spec]]
  if {$path_prefix eq ""} {
    read_spef $file
  } else {
    read_spef -path $path_prefix $file
  }
  puts "parasitics: $file[expr {$path_prefix eq "" ? "" : " on $path_prefix"}]"
}

# Each entry of the list is a SPEC for the top level or INSTANCE=SPEC for a
# hardened block's copy.
proc read_all_parasitics {entries} {
  set extracted 1
  foreach entry $entries {
    set parts [split $entry =]
    set spec [lindex $parts end]
    if {$spec in {estimate none}} {
      set extracted 0
    }
    if {[llength $parts] == 2} {
      read_parasitics $spec [lindex $parts 0]
    } else {
      read_parasitics $spec
    }
  }

  # With extracted parasitics alone, every driver with a load must have
  # them, since a SPEF that the reader could not follow only gives warnings.
  if {$extracted} {
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing 0
    set partial 0
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found \d+ partially} $line]} {
        set partial 1
      } elseif {[regexp {^ (\S+)$} $line -> driver] && ($partial || [has_loads $driver])} {
        incr missing
        if {$missing <= 5} {
          puts "parasitics: none or partial at $driver"
        }
      }
    }
    puts "parasitics: $missing loaded drivers without full annotation"
    if {$missing > 0 && [setting CHECK_PARTIAL_SPEF 0] != 1} {
      fail "$missing loaded drivers have no or partial parasitics"
    }
  }
}

# whether a driver pin or input port has a load on its net
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
    return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
  }
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# the levels' netlists linked flat, in OpenSTA
proc load_netlists {} {
  read_corner_libraries
  foreach netlist [setting CHECK_NETLISTS] {
    read_verilog [need_file $netlist]
  }
  link_design [setting CHECK_TOP]
  puts "netlists: $::env(CHECK_NETLISTS), corner $::corner, mode $::mode"
}

# one level from its DEF, in OpenROAD
proc load_layout {} {
  read_kit_lefs
  read_corner_libraries
  read_def [need_file [setting CHECK_DEF]]
  puts "layout: $::env(CHECK_DEF), corner $::corner, mode $::mode"
}

# a level's DEF in OpenROAD where CHECK_DEF is given, else netlists
proc load_design {} {
  if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    load_layout
  } else {
    load_netlists
  }
}

# Port budgets count from the mean clock arrival of the top's own registers,
# as the top is timed with its cores by their models. On the flat netlists
# that mean would take in the cores' registers too and move every port budget
# of the top by the cores' insertion delay. CHECK_REFERENCE_SDC names the SDC
# that the top's sign-off wrote for the same mode and corner, and the SDC's
# port_clock then takes the reference pin that it names for each clock.
proc read_port_references {path} {
  set handle [open [need_file $path]]
  set lines [split [read $handle] "\n"]
  close $handle
  set references {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      fail "reference SDC $path: a reference pin without a clock: $line"
    }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      fail "reference SDC $path: clock $clock has two reference pins"
    }
    dict set references $clock $pin
  }
  if {![dict size $references]} {
    fail "reference SDC $path names no reference pin"
  }
  dict for {clock pin} $references {
    if {[get_pins -quiet $pin] eq ""} {
      fail "reference pin $pin of clock $clock is not in the design"
    }
    puts "port reference: $clock at $pin"
  }
  set ::port_reference_pins $references
}

# The SDC reads the grade from GRADE_DIR and takes its port references from
# the built tree, or from CHECK_REFERENCE_SDC where that is given.
proc read_mode_constraints {} {
  set ::env(GRADE_DIR) $::grade_dir
  set ::clock_tree_built 1
  if {[setting CHECK_REFERENCE_SDC none] ne "none"} {
    read_port_references $::env(CHECK_REFERENCE_SDC)
  }
  read_sdc [need_file [setting CHECK_SDC]]
  set_propagated_clock [all_clocks]
}
