# Padded cell pushed against its neighbour
# Fails: padding

set padded {}
foreach name [rules::padded_masters] {
  dict set padded $name 1
}

# find a padded cell and a cell of any other kind in one row
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced] && ![$master isBlock] && ![rules::is_fill_master $master]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set done 0
dict for {y insts} $rows {
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  foreach left [lrange $insts 0 end-1] right [lrange $insts 1 end] {
    if {[dict exists $padded [[$left getMaster] getName]]} {
      set x [expr {[[$left getBBox] xMax]}]
      set location [$right getLocation]
      $right setLocation $x [lindex $location 1]
      puts "Moved [$right getName] against [$left getName]"
      set done 1
      break
    }
  }
  if {$done} {
    break
  }
}
if {!$done} {
  error "no padded cell with a neighbour found"
}
