# Stitch the scan chains by location after global placement. Each clock
# domain's flops are cut into equal chains by x; a chain runs down the west
# half of its strip and back up the east half, so it starts and ends near the
# pins. A reset synchronizer's first stage is kept off both ends of a chain.

source [file join [file dirname [info script]] .. common setup.tcl]
open_previous

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock port of a flop, traced back through buffers, inverters and clock gates
array set clock_root {}
proc clock_port {net} {
  global clock_root
  set key [$net getName]
  if {[info exists clock_root($key)]} {
    return $clock_root($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input {A CLK} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [clock_port [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_root($key) $root
  return $root
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc no_end {name} {
  foreach pattern $::scan_no_end {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock domain
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {![dict exists $scan_domains $port]} {
    error "flop [$inst getName] is clocked from '$port', which has no chains"
  }
  lassign [centre $inst] x y
  lappend domain_flops($port) [list $inst $x $y]
}

set die_box [$block getDieArea]
set die_mid_y [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
set report [open [file join $report_dir scan_chains.txt] w]
puts $report [format "%-6s %-6s %6s %10s  %s" chain clock flops wire_um ends]

dict for {port chains} $scan_domains {
  if {![info exists domain_flops($port)]} {
    error "clock $port has chains but no flops"
  }
  set flops [lsort -integer -index 1 $domain_flops($port)]
  set total [llength $flops]
  set count [llength $chains]
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set first [expr {($total * $k) / $count}]
    set last [expr {($total * ($k + 1)) / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $strip $half end]]
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    lassign [$in_bterm getFirstPinLocation] ok pin_x pin_y
    if {$pin_y < $die_mid_y} {
      set west [lreverse $west]
      set east [lreverse $east]
    }
    set order [concat $west $east]

    # keep synchronizer first stages off the ends
    set length [llength $order]
    foreach end {0 1} {
      set index [expr {$end == 0 ? 0 : $length - 1}]
      set step [expr {$end == 0 ? 1 : -1}]
      set other $index
      while {[no_end [[lindex $order $other 0] getName]]} {
        incr other $step
        if {$other < 0 || $other >= $length} {
          error "chain $chain has no flop that may end it"
        }
      }
      if {$other != $index} {
        set held [lindex $order $index]
        lset order $index [lindex $order $other]
        lset order $other $held
      }
    }

    # scan in, flop to flop, scan out through a buffer beside the last flop
    set previous [port_net "scan_in\[$chain\]"]
    set wire 0
    set last_xy [list $pin_x $pin_y]
    foreach entry $order {
      lassign $entry inst x y
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst]
      set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
      set last_xy [list $x $y]
    }
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            incr loads
          }
        }
        if {$loads == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}$last_xy
    $buffer setPlacementStatus PLACED

    puts $report [format "%-6s %-6s %6d %10.0f  %s .. %s" $chain $port $length [expr {$wire / double($dbu)}] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
}
close $report

# no flop left off a chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "flop [$inst getName] is on no chain"
  }
}

supply_connect
save_stage
