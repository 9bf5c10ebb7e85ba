# Layout check helpers

namespace eval check {
  variable failures 0
  variable passes 0
  variable repository [file normalize [file dirname [info script]]/..]
}

proc check::result {status name detail} {
  variable failures
  variable passes
  if {$status eq "FAIL"} {
    incr failures
  } elseif {$status eq "PASS"} {
    incr passes
  }
  puts [format "%-5s %-22s %s" $status $name $detail]
  flush stdout
}

proc check::expect {condition name detail} {
  if {$condition} {
    check::result PASS $name $detail
  } else {
    check::result FAIL $name $detail
  }
}

proc check::finish {title} {
  variable failures
  variable passes
  if {$failures > 0} {
    puts "$title: FAIL, $failures items failed, $passes passed"
    exit 1
  }
  puts "$title: PASS, $passes items passed"
  exit 0
}

# Run the body of a check so that any Tcl error counts as a failure.
proc check::run {title body} {
  if {[catch {uplevel #0 $body} message]} {
    check::result FAIL error $message
    puts "$title: FAIL, the check stopped before its end"
    exit 1
  }
  check::finish $title
}

proc check::environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check::open_database {path} {
  variable repository
  if {[file pathtype $path] eq "relative"} {
    set path [file join $repository $path]
  }
  if {![file exists $path]} {
    error "database $path does not exist"
  }
  read_db $path
  puts "Database $path"
  set rules [check::environment RULES_FILE flow/rules.tcl]
  if {[file pathtype $rules] eq "relative"} {
    set rules [file join $repository $rules]
  }
  if {![file exists $rules]} {
    error "rules file $rules does not exist"
  }
  source $rules
  return [ord::get_db_block]
}

proc check::um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Returns {kind bottom top rect} for every wire and via of a net, signal and supply
proc check::wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [$shape getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$shape getVia]
          }
          lappend shapes [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $rect]
        } else {
          set layer [[$shape getTechLayer] getName]
          lappend shapes [list wire $layer $layer $rect]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $rect]
      } else {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list wire $layer $layer $rect]
      }
    }
  }
  return $shapes
}

proc check::is_buffer {master} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV|CLKBUF)} [$master getName]]
}

proc check::is_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

# Trace the clock networks from their ports
# Returns a dict from each clock net to a list {role port mixed}. A net is
# trunk when it feeds a clock buffer or inverter, or a clock gate whose
# output net is trunk, so that every net from a clock port to the input of a
# last-level buffer is trunk, through clock gates as well. The other nets
# are leaves: they feed only registers, SRAMs and clock gates that drive
# leaves. mixed is 1 for a trunk net that also feeds a register or SRAM.
proc check::clock_nets {block ports} {
  set order {}
  set facts {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "clock port $port is not in the design"
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $facts $net]} {
        continue
      }
      lappend order $net
      set buffers 0
      set sinks 0
      set gated {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set is_buffer [check::is_buffer $master]
        set is_gate [check::is_clock_gate $master]
        if {$is_buffer} {
          incr buffers
        } elseif {!$is_gate} {
          incr sinks
        }
        if {$is_buffer || $is_gate} {
          foreach output [check::signal_terms $inst OUTPUT] {
            if {[$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
              if {$is_gate} {
                lappend gated [$output getNet]
              }
            }
          }
        }
      }
      dict set facts $net [list $port $buffers $sinks $gated]
    }
  }
  # each net is reached before the nets below it
  set roles {}
  foreach net [lreverse $order] {
    lassign [dict get $facts $net] port buffers sinks gated
    set trunk [expr {$buffers > 0}]
    foreach child $gated {
      if {[lindex [dict get $roles $child] 0] eq "trunk"} {
        set trunk 1
      }
    }
    dict set roles $net [list [expr {$trunk ? "trunk" : "leaf"}] $port [expr {$trunk && $sinks > 0}]]
  }
  return $roles
}

proc check::signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

# Every padded cell must have its neighbouring site on each side empty or
# taken by a filler, tap or decap. Returns {padded violations examples}.
proc check::padding {} {
  set block [ord::get_db_block]
  set padded_names {}
  foreach name [rules::padded_masters] {
    dict set padded_names $name 1
  }
  set site_width 0
  set row_height 0
  set row_ys {}
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    dict set row_ys [[$row getBBox] yMin] 1
  }
  if {$site_width == 0} {
    error "the database has no rows"
  }

  # collect cells row by row
  set rows {}
  set padded 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    if {[rules::is_fill_master $master]} {
      set kind fill
    } elseif {[dict exists $padded_names [$master getName]]} {
      set kind padded
      incr padded
    } else {
      set kind other
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $row_ys $y] || $kind ne "other"} {
        dict lappend rows $y [list [$box xMin] [$box xMax] $kind [$inst getName]]
      }
    }
  }

  # compare each cell with its neighbours
  set violations 0
  set examples {}
  dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      if {$previous ne ""} {
        lassign $previous left_low left_high left_kind left_name
        lassign $cell right_low right_high right_kind right_name
        set crowded [expr {$right_low - $left_high < $site_width}]
        if {$crowded && (($left_kind eq "padded" && $right_kind ne "fill")
                         || ($right_kind eq "padded" && $left_kind ne "fill"))} {
          incr violations
          if {[llength $examples] < 5} {
            lappend examples "$left_name|$right_name"
          }
        }
      }
      if {$previous eq "" || [lindex $cell 1] > [lindex $previous 1]} {
        set previous $cell
      }
    }
  }
  return [list $padded $violations $examples]
}

# Returns {layer dx1 dy1 dx2 dy2} for each box of a via on the given layers,
# measured from the lower left corner of the via's outline
proc check::via_layer_boxes {via layers} {
  variable via_boxes
  set key [list $via $layers]
  if {[info exists via_boxes] && [dict exists $via_boxes $key]} {
    return [dict get $via_boxes $key]
  }
  set outline [$via getBBox]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq "" || [$layer getName] ni $layers} {
      continue
    }
    lappend boxes [list [$layer getName] \
      [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] \
      [expr {[$box xMax] - [$outline xMin]}] [expr {[$box yMax] - [$outline yMin]}]]
  }
  dict set via_boxes $key $boxes
  return $boxes
}

# Returns {kind layer rect} for the metal of a net's wires and special wires
# on the given layers. A via gives the boxes of its own layers, not its
# outline, because the outline is as wide as the widest of them.
proc check::layer_shapes {net layers} {
  set shapes {}
  set vias {}
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$shape getVia]
          }
          lappend vias [list $via [$shape xMin] [$shape yMin]]
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $layers} {
            lappend shapes [list wire $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        lappend vias [list $via [$box xMin] [$box yMin]]
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          lappend shapes [list wire $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }

  # place the vias' own boxes
  foreach entry $vias {
    lassign $entry via x y
    foreach box [check::via_layer_boxes $via $layers] {
      lassign $box layer x1 y1 x2 y2
      lappend shapes [list via $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
    }
  }
  return $shapes
}

# Returns the spacing that the layer's width spacing table asks between two
# shapes of the given widths running side by side over length, or an empty
# string when the database holds no such table for the layer
proc check::table_spacing {layer width other_width length} {
  if {[$layer hasV55SpacingRules]} {
    return [$layer findV55Spacing [expr {max($width, $other_width)}] $length]
  }
  if {[$layer hasTwoWidthsSpacingRules]} {
    return [$layer findTwSpacing $width $other_width $length]
  }
  return ""
}

# Returns a box of a master moved to where the instance places it
proc check::placed_rect {inst rect} {
  lassign $rect x1 y1 x2 y2
  lassign [$inst getOrigin] x y
  set corners {}
  foreach {u v} [list $x1 $y1 $x2 $y2] {
    switch [$inst getOrient] {
      R0 { lappend corners $u $v }
      R90 { lappend corners [expr {-$v}] $u }
      R180 { lappend corners [expr {-$u}] [expr {-$v}] }
      R270 { lappend corners $v [expr {-$u}] }
      MY { lappend corners [expr {-$u}] $v }
      MX { lappend corners $u [expr {-$v}] }
      MXR90 { lappend corners $v $u }
      MYR90 { lappend corners [expr {-$v}] [expr {-$u}] }
      default { error "[$inst getName] has an unknown orientation [$inst getOrient]" }
    }
  }
  lassign $corners u1 v1 u2 v2
  return [list [expr {$x + min($u1, $u2)}] [expr {$y + min($v1, $v2)}] [expr {$x + max($u1, $u2)}] [expr {$y + max($v1, $v2)}]]
}
