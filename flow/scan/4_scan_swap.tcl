# Swap every flop for the kit's scan flop of the same edge, drive and flavour.
# The scan flop has only QN, so a flop with Q gets an inverter behind it.

source [file join [file dirname [info script]] .. common setup.tcl]
open_previous

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]
set swapped 0
set inverted 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)Q(N?)x(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge inverting drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match SDF* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm [expr {$inverting eq "N" ? "QN" : "Q"}]] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable
  if {$output_net eq "NULL"} {
    incr swapped
    continue
  }
  if {$inverting eq "N"} {
    [$flop findITerm QN] connect $output_net
  } else {
    set inner [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavour] ${name}_q]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  incr swapped
}

if {[llength $refused] > 0} {
  error "flops without a scan twin: [lrange $refused 0 19]"
}
puts "scan swap: $swapped flops, $inverted with an inverter on Q"

supply_connect
save_stage
