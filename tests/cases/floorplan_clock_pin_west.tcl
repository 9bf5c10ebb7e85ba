# core_clk moved to the west edge
# Fails: pin sides

set bterm [$block findBTerm core_clk]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + 192}] [expr {$y + 24}]
}
puts "Moved core_clk to the west edge"
