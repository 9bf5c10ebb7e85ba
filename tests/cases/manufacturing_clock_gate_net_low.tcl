# Wire of a net from a tree buffer into a clock gate dropped to M3 away
# from any pin
# Fails: clock trunk layers

# take a net that a clock buffer drives into a clock gate and that feeds no
# buffer itself, so that only the trunk's reach through clock gates makes
# it trunk
set net ""
foreach candidate [$block getNets] {
  set driver [$candidate getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gates 0
  set buffers 0
  foreach iterm [$candidate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gates
    } elseif {[regexp {^(BUF|INV|HB[0-9])} $name]} {
      incr buffers
    }
  }
  if {$gates > 0 && $buffers == 0} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  error "no clock buffer drives a clock gate"
}

# put the wire at the end of the core farther from the net's pins
set core [$block getCoreArea]
set xs [lmap iterm [$net getITerms] {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]
set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
if {$centre - [$core xMin] > [$core xMax] - $centre} {
  set x [expr {[$core xMin] + 2 * $dbu}]
} else {
  set x [expr {[$core xMax] - 2 * $dbu}]
}
set y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $x) < 5 * $dbu} {
    error "[$net getName] has a pin within 5 um of the spoiled spot"
  }
}
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] $x $y [expr {$x + 18}] [expr {$y + 4 * $dbu}] STRIPE
puts "Added an M3 wire to [$net getName], which feeds $gates clock gates"
