# Clock trunk wire dropped to M3 away from any pin
# Fails: clock trunk layers

set root_net [[$block findBTerm core_clk] getNet]
set buffer [[lindex [$root_net getITerms] 0] getInst]
set net ""
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set net [$iterm getNet]
  }
}
if {$net eq "" || $net eq "NULL"} {
  error "the root buffer drives no net"
}
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {[$core yMin] + $dbu}]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] $x $y [expr {$x + 18}] [expr {$y + 4 * $dbu}] STRIPE
puts "Added an M3 wire to [$net getName]"
