# Register leaf buffer moved to the far end of the strip
# Fails: core clock skew

# find the leaf buffer with the most registers
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set count [llength [[$iterm getNet] getITerms]]
      if {$count > $most} {
        set leaf $inst
        set most $count
      }
    }
  }
}
if {$leaf eq ""} {
  error "no leaf buffer found"
}

# put it in the corner farthest from its registers
set core [$block getCoreArea]
lassign [$leaf getLocation] x y
if {$x - [$core xMin] < [$core xMax] - $x} {
  set x [expr {[$core xMax] - 2 * $dbu}]
} else {
  set x [expr {[$core xMin] + 2 * $dbu}]
}
$leaf setLocation $x $y
puts "Moved [$leaf getName] with [expr {$most - 2}] registers to x [expr {double($x) / $dbu}] um"
