# Reserved-track fill

source [file dirname [info script]]/wires.tcl

namespace eval ::fill {
  variable shapes
}

# Record one M6 or M7 shape
# Each entry is {across_low across_high along_low along_high width}, across
# and along being measured against the layer's preferred direction.
proc ::fill::add_shape {layer_name x_low y_low x_high y_high} {
  variable shapes
  if {![dict exists $shapes $layer_name]} {
    return
  }
  set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
  if {[[rules::layer $layer_name] getDirection] eq "HORIZONTAL"} {
    dict lappend shapes $layer_name [list $y_low $y_high $x_low $x_high $width]
  } else {
    dict lappend shapes $layer_name [list $x_low $x_high $y_low $y_high $width]
  }
}

proc ::fill::add_via {via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} {
      continue
    }
    fill::add_shape [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# Fill every reserved M6 and M7 track as VSS special wiring
# Returns the special wire, which fill::remove takes away again.
proc ::fill::add {block} {
  variable shapes
  set shapes [dict create M6 {} M7 {}]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the M6 and M7 shapes already in the block
  # Read signal wires
  foreach net [$block getNets] {
    foreach shape [wire_shapes $net] {
      lassign $shape via layer box
      if {$via ne ""} {
        set outline [$via getBBox]
        fill::add_via $via [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}]
      } else {
        fill::add_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # Read special wires
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$box getBlockVia]
          }
          set outline [$via getBBox]
          fill::add_via $via [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}]
        } else {
          fill::add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # Check that no cell has pins or obstructions on M6 or M7
  # Cell geometry is not collected below, so such a cell would go unseen.
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set boxes [$master getObstructions]
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        lappend boxes {*}[$pin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && $layer ne "" && [$layer getName] in {M6 M7}} {
        error "filled_tracks: [$master getName] has geometry on [$layer getName]"
      }
    }
  }

  # Read block pins
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # Mark where each reserved track must stay empty
  # A shape blocks the track over its length plus the layer's spacing to it,
  # taken from the spacing table at the wider of the two widths and at the
  # shape's length as parallel run. A 0.16 um strap needs 72 nm, and the
  # reserved track beside it leaves 32 nm, so that track stays empty along it.
  set blocked [dict create]
  foreach name {M6 M7} {
    set layer [rules::layer $name]
    set width [$layer getMinWidth]
    set centres [rules::reserved_track_dbu $name]
    set first [lindex $centres 0]
    set period [expr {[lindex $centres 1] - $first}]
    set count [llength $centres]
    foreach shape [dict get $shapes $name] {
      lassign $shape across_low across_high along_low along_high shape_width
      set spacing [$layer getSpacing [expr {max($shape_width, $width)}] [expr {$along_high - $along_low}]]
      set reach_low [expr {$across_low - $spacing - $width / 2}]
      set reach_high [expr {$across_high + $spacing + $width / 2}]
      set low_index [expr {max(0, int(ceil(double($reach_low - $first) / $period)))}]
      set high_index [expr {min($count - 1, int(floor(double($reach_high - $first) / $period)))}]
      for {set index $low_index} {$index <= $high_index} {incr index} {
        set centre [expr {$first + $index * $period}]
        # Strict inequalities: a shape at exactly its spacing leaves the track free.
        if {$centre - $width / 2 - $spacing >= $across_high || $centre + $width / 2 + $spacing <= $across_low} {
          continue
        }
        dict lappend blocked [list $name $centre] [list [expr {$along_low - $spacing}] [expr {$along_high + $spacing}]]
      }
    }
  }

  # Draw the filled wires as VSS special wiring
  # Each track runs from die edge to die edge less the blocked spans. Pieces
  # shorter than the layer's minimum area allows are left out.
  set fill_net [$block findNet VSS]
  if {$fill_net eq "NULL" || $fill_net eq ""} {
    error "filled_tracks: no net VSS"
  }
  set swire [odb::dbSWire_create $fill_net ROUTED]
  foreach name {M6 M7} {
    set layer [rules::layer $name]
    set width [$layer getMinWidth]
    set min_length [expr {int(ceil([$layer getArea] * $dbu * $dbu / $width))}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set die_low [$die xMin]
      set die_high [$die xMax]
    } else {
      set die_low [$die yMin]
      set die_high [$die yMax]
    }
    set tracks 0
    set full 0
    set pieces 0
    set length 0
    set cut 0
    foreach centre [rules::reserved_track_dbu $name] {
      incr tracks
      set spans {}
      if {[dict exists $blocked [list $name $centre]]} {
        set spans [lsort -integer -index 0 [dict get $blocked [list $name $centre]]]
      } else {
        incr full
      }
      set start $die_low
      lappend spans [list $die_high $die_high]
      foreach span $spans {
        lassign $span span_low span_high
        set end [expr {min($span_low, $die_high)}]
        if {$end - $start >= $min_length} {
          set low [expr {$centre - $width / 2}]
          set high [expr {$low + $width}]
          if {[$layer getDirection] eq "HORIZONTAL"} {
            odb::dbSBox_create $swire $layer $start $low $end $high STRIPE
          } else {
            odb::dbSBox_create $swire $layer $low $start $high $end STRIPE
          }
          incr pieces
          incr length [expr {$end - $start}]
        } elseif {$end > $start} {
          incr cut [expr {$end - $start}]
        }
        set start [expr {max($start, $span_high)}]
      }
    }
    set total [expr {$tracks * ($die_high - $die_low)}]
    puts [format "filled_tracks: %s %d tracks, %d filled from edge to edge, %d wires, %.1f of %.1f um filled (%.1f%%), %.3f um in pieces below the minimum area" \
      $name $tracks $full $pieces [expr {double($length) / $dbu}] [expr {double($total) / $dbu}] \
      [expr {100.0 * $length / $total}] [expr {double($cut) / $dbu}]]
  }
  return $swire
}

proc ::fill::remove {swire} {
  odb::dbSWire_destroy $swire
}
