# Timing repair behind the tree: the SDC is read again with the tree built,
# so the port budgets count from the registers' mean clock arrival

source [file join [file dirname [info script]] route_setup.tcl]
open_previous
routing_layers

# Sign-off wants a buffer at every port that switches. Ports whose net
# reaches no buffer or inverter get one beside the pin.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set inside [$net getITerms]
  set bare [llength $inside]
  foreach iterm $inside {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 0
    }
  }
  if {!$bare} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_[incr buffered]"]
  set inner [odb::dbNet_create $block "port_net_$buffered"]
  foreach iterm $inside {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port buffer on [$bterm getName]"
}
supply_connect
detailed_placement

estimate_placed
report_summary before
repair_limits 10

# margins for what routing adds
set setup_margin [env_or PNR_SETUP_MARGIN 5]
set hold_margin [env_or PNR_HOLD_MARGIN 15]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_limits 10

detailed_placement
estimate_placed
check_placement -verbose -report_file_name [file join $report_dir cts_placement_faults.txt]
report_summary timing
save_stage
