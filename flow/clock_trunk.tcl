# Clock trunk routing
#
# The detailed router shares the lower layers between every net, so a trunk
# routed together with the logic takes M2 to M5 detours around crowded pins.
# The trunk is therefore routed first and alone, then held as special wiring
# while the other nets are routed around it, and given back its own wires at
# the end.

source [file dirname [info script]]/wires.tcl

namespace eval ::trunk {
  variable held {}
}

# Return the nets from each clock port down to the last buffer level
# A net is trunk when it feeds a clock buffer or inverter, or a clock gate
# whose output net is trunk: every net on the way from a clock port to the
# input of a last-level buffer, through clock gates, is trunk. A clock gate
# that drives registers directly ends the trunk at its input.
proc ::trunk::nets {block ports} {
  set order {}
  set children {}
  set feeds_buffer {}
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "trunk: clock port $port is not in the design"
    }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $feeds_buffer $net]} {
      continue
    }
    lappend order $net
    dict set feeds_buffer $net 0
    dict set children $net {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set is_buffer [regexp {^(BUF|INV|HB[0-9])} $name]
      if {$is_buffer} {
        dict set feeds_buffer $net 1
      }
      if {$is_buffer || [string match ICG* $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
            if {!$is_buffer} {
              dict lappend children $net [$output getNet]
            }
          }
        }
      }
    }
  }
  # a net is reached before the nets below it, so the nets below are decided
  # first when the order is walked backwards
  set is_trunk {}
  foreach net [lreverse $order] {
    set trunk [dict get $feeds_buffer $net]
    foreach child [dict get $children $net] {
      if {[dict get $is_trunk $child]} {
        set trunk 1
      }
    }
    dict set is_trunk $net $trunk
  }
  return [lmap net $order {expr {[dict get $is_trunk $net] ? $net : [continue]}}]
}

# Return a net's guides in a form that outlives them
proc ::trunk::save_guides {net} {
  set saved {}
  foreach guide [$net getGuides] {
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $saved
}

# The block lists guides newest first, and the router reads them in that
# order, so they are made again from the last to the first.
proc ::trunk::restore_guides {net saved} {
  foreach guide [lreverse $saved] {
    lassign $guide layer via_layer box congested jumper connected
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $connected
  }
}

# Forget the pin access points that an earlier routing run stored
# A second run in which some nets are special crashed while it wrote its
# access points over the stored ones (signal 11 in dbITerm::setAccessPoint).
# Without stored points the router works them out afresh.
proc ::trunk::clear_access_points {block} {
  set indices {}
  foreach inst [$block getInsts] {
    dict set indices [$inst getMaster] [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master used} $indices {
    foreach index [dict keys $used] {
      $master clearPinAccess $index
    }
  }
}

# Route only the given nets
# Every other signal net is marked special for the run, which the router
# leaves alone. Special nets lose their guides meanwhile, since the router
# rejects a guide on a special net.
proc ::trunk::route_alone {block nets args} {
  set wanted {}
  foreach net $nets {
    dict set wanted $net 1
  }
  set parked {}
  set guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $wanted $net] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set saved [trunk::save_guides $net]
    incr guides [llength $saved]
    $net clearGuides
    $net setSpecial
    lappend parked [list $net $saved]
  }
  puts "trunk: routing [llength $nets] trunk nets alone, [llength $parked] nets with $guides guides set aside"
  set failed [catch {detailed_route {*}$args} message]
  foreach entry $parked {
    lassign $entry net saved
    $net clearSpecial
    trunk::restore_guides $net $saved
  }
  if {$failed} {
    error $message
  }
}

# Block the layers below the trunk outside pin-access windows
# Left free, the router makes track changes on M5 and detours on M2 to M4 as
# readily as on M6 and M7, and joins nearby trunk pins on M2 or M3. While the
# trunk is routed alone, every layer below M6 is therefore obstructed except
# in a window around each trunk pin. The obstructions are cut in bands of half
# a row, and a window is open in a band only where it covers all of it, so no
# window grows. Returns the obstructions made.
proc ::trunk::block_lower_layers {block nets layers access} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($access * $dbu)}]
  set windows {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set windows [lsort -integer -index 1 $windows]
  set die [$block getDieArea]
  set step [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
  set tech_layers [lmap name $layers {[ord::get_db_tech] findLayer $name}]
  set made {}
  set active {}
  set next 0
  for {set low [$die yMin]} {$low < [$die yMax]} {incr low $step} {
    set high [expr {min($low + $step, [$die yMax])}]
    while {$next < [llength $windows] && [lindex $windows $next 1] <= $low} {
      lappend active [lindex $windows $next]
      incr next
    }
    set active [lmap window $active {expr {[lindex $window 3] >= $high ? $window : [continue]}}]
    set spans [lsort -integer -index 0 [lmap window $active {expr {[lindex $window 3] >= $high ? [list [lindex $window 0] [lindex $window 2]] : [continue]}}]]
    set cursor [$die xMin]
    foreach span [concat $spans [list [list [$die xMax] [$die xMax]]]] {
      lassign $span left right
      if {$left > $cursor} {
        foreach layer $tech_layers {
          lappend made [odb::dbObstruction_create $block $layer $cursor $low $left $high]
        }
      }
      set cursor [expr {max($cursor, $right)}]
    }
  }
  puts "trunk: [llength $made] obstructions on $layers outside [llength $windows] pin-access windows"
  return $made
}

proc ::trunk::unblock {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Return the trunk nets with a wire or via below M6 beyond the pin-access
# distance of every pin of the net
proc ::trunk::stray_nets {block nets lowest access} {
  set reach [expr {round($access * [$block getDbUnitsPerMicron])}]
  set level [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
  set stray {}
  foreach net $nets {
    set windows {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set outside 0
    foreach shape [wire_shapes $net] {
      lassign $shape via layer box
      if {[$layer getRoutingLevel] >= $level} {
        continue
      }
      set inside 0
      foreach window $windows {
        lassign $window left bottom right top
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set outside 1
        break
      }
    }
    if {$outside} {
      lappend stray $net
    }
  }
  return $stray
}

# Hold routed nets as special wiring
# The router then treats their shapes as fixed and routes nothing of theirs.
# Their own wires are detached, since the router rewrites the wires of every
# net in the block, and attached again by trunk::release.
proc ::trunk::hold {block nets} {
  variable held
  set shapes 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      error "trunk: [$net getName] has no wires to hold"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
      lassign $shape via layer box
      if {$via ne ""} {
        set outline [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$outline xMin]}] \
          [expr {[$box yMin] - [$outline yMin]}] STRIPE
      } else {
        odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      incr shapes
    }
    $wire detach
    set guides [trunk::save_guides $net]
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  puts "trunk: holding [llength $nets] nets as $shapes special shapes"
}

# Give held nets their own wires back
proc ::trunk::release {} {
  variable held
  foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    # The router writes a held net's special shapes back as a wire of its
    # own. The detached wire is the original, with its pin connections.
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    trunk::restore_guides $net $guides
  }
  puts "trunk: released [llength $held] nets"
  set held {}
}

# Keep the logic clear of the held trunk
# Against held special wiring the router keeps only the plain spacing, not
# the kit's line-end, end-of-line keep-out and corner rules, and left logic
# wires beside trunk pin stubs that broke them (up to 76 nm along the track
# on M4, or at a corner on the next track). Each held shape is therefore
# grown into an obstruction that only the logic sees: on M4 and M5, where
# the trunk only climbs to its pins, by 64 nm along its layer and one pitch
# across, on M2 and M3, where the cells' pins are reached, by 20 nm along
# only, and on M6 and M7, where it runs long, along only up to the kit's
# 40 nm between line ends. Returns the obstructions made.
proc ::trunk::keep_out {block} {
  variable held
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set growth {}
  foreach {name along across} {M2 0.020 0 M3 0.020 0 M4 0.064 1 M5 0.064 1} {
    dict set growth $name [list [expr {round($along * $dbu)}] [expr {$across * [[$tech findLayer $name] getPitch]}]]
  }
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    dict set growth $name [list [expr {max(0, round(0.040 * $dbu) - [$layer getSpacing])}] 0]
  }
  set made {}
  foreach entry $held {
    set net [lindex $entry 0]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # place a via's own boxes from its origin
        set shapes {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$box getBlockVia]
          }
          set outline [$via getBBox]
          set x [expr {[$box xMin] - [$outline xMin]}]
          set y [expr {[$box yMin] - [$outline yMin]}]
          foreach part [$via getBoxes] {
            set layer [$part getTechLayer]
            if {$layer ne "NULL" && $layer ne ""} {
              lappend shapes [list $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
            }
          }
        } else {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          if {![dict exists $growth [$layer getName]]} {
            continue
          }
          lassign [dict get $growth [$layer getName]] along across
          if {[$layer getDirection] eq "HORIZONTAL"} {
            lappend made [odb::dbObstruction_create $block $layer [expr {$x1 - $along}] [expr {$y1 - $across}] \
              [expr {$x2 + $along}] [expr {$y2 + $across}]]
          } else {
            lappend made [odb::dbObstruction_create $block $layer [expr {$x1 - $across}] [expr {$y1 - $along}] \
              [expr {$x2 + $across}] [expr {$y2 + $along}]]
          }
        }
      }
    }
  }
  puts "trunk: [llength $made] keep-outs round the held trunk"
  return $made
}

# Block the M6 and M7 tracks beside the reserved tracks
# The chip's wires on the reserved tracks then couple to the trunk only
# through a free track, so the trunk runs on the middle track of each group
# of four where it can. Returns the obstructions made.
proc ::trunk::block_outer_tracks {block} {
  set made {}
  foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set centres [rules::reserved_track_dbu $name]
    set pitch [expr {([lindex $centres 1] - [lindex $centres 0]) / 4}]
    foreach centre [concat [list [expr {[lindex $centres 0] - 4 * $pitch}]] $centres] {
      foreach offset [list [expr {-$pitch}] $pitch] {
        set track [expr {$centre + $offset}]
        set band [rules::reserved_band $name $track]
        lassign $band x1 y1 x2 y2
        set die [$block getDieArea]
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
          continue
        }
        lappend made [odb::dbObstruction_create $block $layer {*}$band]
      }
    }
  }
  puts "trunk: [llength $made] M6 and M7 tracks beside reserved tracks blocked"
  return $made
}

# Return the trunk's M6 and M7 wire length on middle and on outer tracks, in um
proc ::trunk::track_share {block nets} {
  set dbu [$block getDbUnitsPerMicron]
  set middle 0
  set outer 0
  set grid {}
  foreach name {M6 M7} {
    set centres [rules::reserved_track_dbu $name]
    set first [lindex $centres 0]
    set pitch [expr {([lindex $centres 1] - $first) / 4}]
    dict set grid $name [list $first $pitch]
  }
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      lassign $shape via layer box
      if {$via ne "" || ![dict exists $grid [$layer getName]]} {
        continue
      }
      lassign [dict get $grid [$layer getName]] first pitch
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set length [expr {[$box dx]}]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set length [expr {[$box dy]}]
      }
      set slot [expr {(($centre - $first) / $pitch) % 4}]
      if {$slot == 2} {
        incr middle $length
      } else {
        incr outer $length
      }
    }
  }
  return [list [expr {double($middle) / $dbu}] [expr {double($outer) / $dbu}]]
}

# List the nets named in a detailed router's report
proc ::trunk::violation_nets {report} {
  if {![file exists $report]} {
    error "trunk: router report $report is missing"
  }
  set channel [open $report]
  set names [regexp -all -inline {net:\S+} [read $channel]]
  close $channel
  return [lsort -unique [lmap name $names {string range $name 4 end}]]
}

# Count the violations in a detailed router's report
proc ::trunk::violations {report} {
  if {![file exists $report]} {
    error "trunk: router report $report is missing"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
