# Kit, design and stage bookkeeping common to every stage of both levels

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root_dir [file dirname $flow_dir]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [env_or PNR_LEVEL rme_core]
set stage [env_or PNR_STAGE ""]
set build_dir [file normalize [env_or PNR_BUILD [file join $root_dir build]]]
set pnr_dir [file join $build_dir $level pnr]
set report_dir [file join $pnr_dir reports]
file mkdir $report_dir

set_thread_count [env_or PNR_THREADS 4]

# kit
set platform_dir [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# threshold flavours of the cells, and the corner of their Liberty
set vt_tags [env_or PNR_VTS "R L SL"]
set corner_tag [env_or PNR_CORNER SS]

proc cell_lefs {} {
  set lefs {}
  foreach tag $::vt_tags {
    lappend lefs [file join $::lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  return $lefs
}

proc cell_libs {} {
  set libs {}
  foreach tag $::vt_tags {
    set vt [expr {$tag eq "R" ? "RVT" : $tag eq "L" ? "LVT" : "SLVT"}]
    foreach group {AO OA SIMPLE INVBUF} {
      # the oldest release of a group, as in every corner; FF has two of SIMPLE
      lappend libs [lindex [lsort [glob [file join $::lib_dir asap7sc7p5t_${group}_${vt}_${::corner_tag}_nldm_2*.lib.gz]]] 0]
    }
    lappend libs [file join $::lib_dir asap7sc7p5t_SEQ_${vt}_${::corner_tag}_nldm_220123.lib]
  }
  return $libs
}

# the kit's SRAM views are typical only; the same view stands for every corner
proc macro_masters {} {
  if {$::level eq "rme_core"} {
    return {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
  }
  return {fakeram_256x128 fakeram_256x64}
}

proc read_libraries {} {
  foreach lib [cell_libs] {
    read_liberty $lib
  }
  foreach master [macro_masters] {
    read_liberty [file join $::lib_dir $master.lib]
  }
  foreach lib [block_libs] {
    read_liberty $lib
  }
}

proc read_lefs {} {
  read_lef [file join $::lef_dir asap7_tech_1x_201209.lef]
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach master [macro_masters] {
    read_lef [file join $::lef_dir $master.lef]
  }
  foreach lef [block_lefs] {
    read_lef $lef
  }
}

# the hardened core, at the top only
proc block_lefs {} {
  if {$::level eq "rme_top"} {
    return [list [env_or CORE_LEF [file join $::build_dir rme_core views rme_core.lef]]]
  }
  return {}
}

proc block_libs {} {
  if {$::level eq "rme_top"} {
    set view rme_core_[string tolower $::corner_tag].lib
    return [list [env_or CORE_LIB [file join $::build_dir rme_core views $view]]]
  }
  return {}
}

proc dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* *DC_ASAP7*}
}

proc supply_connect {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Buffers that placement and repair add to a fenced register's net join its
# fence, and legalizing them there leaves a long wire behind; only the
# registers stay fenced.
proc release_fenced_buffers {} {
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {![[$inst getMaster] isSequential]} {
        $group removeInst $inst
      }
    }
  }
}

proc read_constraints {} {
  read_sdc [env_or PNR_SDC [file join $::root_dir constraints $::level.func.sdc]]
  source [file join $::platform_dir setRC.tcl]
}

# stage order; each stage opens the database of the one before
set stages {
  1_floorplan 2_taps 3_pdn 4_scan_swap 5_place_global 6_scan_stitch 7_repair 8_place_detail
}

# routing and clock trunk layers come with the grade
proc routing_layers {} {
  source [file join [env_or GRADE_DIR [file join $::build_dir grade]] $::level.layers.tcl]
}

proc stage_db {name} {
  return [file join $::pnr_dir $name.odb]
}

proc open_previous {} {
  set index [lsearch -exact $::stages $::stage]
  if {$index < 1} {
    error "stage $::stage has no predecessor"
  }
  set previous [lindex $::stages [expr {$index - 1}]]
  read_libraries
  read_db [stage_db $previous]
  dont_use_cells
  read_constraints
}

proc save_stage {} {
  write_db [stage_db $::stage]
  write_def [file join $::pnr_dir $::stage.def]
}

source [file join $flow_dir [expr {$level eq "rme_core" ? "core" : "top"}] config.tcl]
