# Macro lookup by kit cell and unit, and placement procedures

# instances of a master under a unit, in dictionary order of their names
proc find_macros {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {$unit eq "" || [regexp "^\\\\?${unit}(\[./\]|$)" $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

proc require_macros {names count what} {
  if {[llength $names] != $count} {
    error "expected $count $what, found [llength $names]: $names"
  }
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place by lower-left corner of the outline and fix
proc put_macro {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# partial blockage over the channel between two macros side by side, clear of
# the end caps at the row ends, which the legality check counts as under it
proc channel_blockage {left right density inset} {
  lassign [macro_box $left] lx0 ly0 lx1 ly1
  lassign [macro_box $right] rx0 ry0 rx1 ry1
  create_blockage -region [list [expr {$lx1 + $inset}] [expr {max($ly0, $ry0)}] \
    [expr {$rx0 - $inset}] [expr {min($ly1, $ry1)}]] -max_density $density
}
