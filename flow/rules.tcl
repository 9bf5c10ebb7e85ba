# Manufacturability rules
#
# Source after the kit LEFs are loaded, then call:
#   floorplan, after make_tracks            rules::block_reserved_tracks
#   power grid                              rules::reserved_tracks M6|M7
#   every session that legalizes or fills   rules::pad_cells
#   clock tree, after setRC, before CTS     rules::clock_layers

namespace eval ::rules {
  variable reserved_layers {M6 M7}
  variable clock_layer_range {M6 M7}
  variable pin_access_um 1.0
  variable min_pins 5

  # Count tracks 0, 1, 2, ... from the die origin and keep every fourth
  # one (3, 7, 11, ...) clear. The die origin and size are multiples of
  # four tracks, so abutted copies reserve the same coordinates.
  variable track_period 4
  variable track_phase 3
}

proc ::rules::block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "rules: no block loaded"
  }
  return $block
}

proc ::rules::layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    error "rules: layer $name is not in the technology"
  }
  return $layer
}

proc ::rules::is_fill_master {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc ::rules::padded_masters {} {
  variable min_pins
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![string match CORE* [$master getType]] || [rules::is_fill_master $master]} {
        continue
      }
      if {[llength [$master getMTerms]] >= $min_pins} {
        lappend names [$master getName]
      }
    }
  }
  if {[llength $names] == 0} {
    error "rules: no standard cell with $min_pins or more pins is loaded"
  }
  return [lsort $names]
}

proc ::rules::pad_cells {} {
  set masters [rules::padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "rules: one site of padding on each side of [llength $masters] masters"
}

# Returns {first pitch count} in DBU along the layer's preferred direction.
proc ::rules::track_grid {name} {
  set layer [rules::layer $name]
  set grid [[rules::block] findTrackGrid $layer]
  if {$grid eq "NULL" || $grid eq ""} {
    error "rules: no track grid on $name, run make_tracks first"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set patterns [$grid getNumGridPatternsY]
    set axis Y
  } else {
    set patterns [$grid getNumGridPatternsX]
    set axis X
  }
  if {$patterns != 1} {
    error "rules: $name has $patterns track patterns across its direction, expected one"
  }
  lassign [$grid getGridPattern$axis 0] first count pitch
  return [list $first $pitch $count]
}

# Returns the reserved track centres of one layer in DBU, y for M6 and x for M7.
proc ::rules::reserved_track_dbu {name} {
  variable track_period
  variable track_phase
  lassign [rules::track_grid $name] first pitch count
  set die [[rules::block] getDieArea]
  if {[[rules::layer $name] getDirection] eq "HORIZONTAL"} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set centres {}
  set number 0
  for {set index 0} {$index < $count} {incr index} {
    set centre [expr {$first + $index * $pitch}]
    if {$centre < $low || $centre > $high} {
      continue
    }
    if {$number % $track_period == $track_phase} {
      lappend centres $centre
    }
    incr number
  }
  return $centres
}

proc ::rules::reserved_tracks {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set centres {}
  foreach centre [rules::reserved_track_dbu $name] {
    lappend centres [expr {double($centre) / $dbu}]
  }
  return $centres
}

proc ::rules::reserved_band {name centre} {
  set width [[rules::layer $name] getWidth]
  set die [[rules::block] getDieArea]
  set low [expr {$centre - $width / 2}]
  set high [expr {$low + $width}]
  if {[[rules::layer $name] getDirection] eq "HORIZONTAL"} {
    return [list [$die xMin] $low [$die xMax] $high]
  }
  return [list $low [$die yMin] $high [$die yMax]]
}

proc ::rules::check_die_grid {} {
  variable track_period
  set die [[rules::block] getDieArea]
  foreach name [set rules::reserved_layers] {
    set step [expr {[[rules::layer $name] getPitch] * $track_period}]
    foreach value [list [$die xMin] [$die yMin] [$die dx] [$die dy]] {
      if {$value % $step != 0} {
        error "rules: die [$die xMin] [$die yMin] [$die dx] [$die dy] DBU is not on the $step DBU grid of four $name tracks"
      }
    }
  }
}

proc ::rules::block_reserved_tracks {} {
  variable reserved_layers
  rules::check_die_grid
  set block [rules::block]

  # index the blockages already there
  set present {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }

  foreach name $reserved_layers {
    set layer [rules::layer $name]
    set added 0
    set centres [rules::reserved_track_dbu $name]
    foreach centre $centres {
      set band [rules::reserved_band $name $centre]
      if {[dict exists $present [list $name {*}$band]]} {
        continue
      }
      odb::dbObstruction_create $block $layer {*}$band
      incr added
    }
    lassign [rules::track_grid $name] first pitch
    puts "rules: $name reserves [llength $centres] tracks, pitch $pitch DBU from $first, $added blockages added"
  }
}

proc ::rules::clock_layers {} {
  variable clock_layer_range
  lassign $clock_layer_range low high

  # The global router reads this range from the database for every clock
  # net that feeds no register, so the trunk keeps it through later stages.
  set_routing_layers -clock $low-$high
  set_wire_rc -clock -layers $clock_layer_range

  set block [rules::block]
  if {[$block getMinLayerForClock] != [[rules::layer $low] getRoutingLevel]
      || [$block getMaxLayerForClock] != [[rules::layer $high] getRoutingLevel]} {
    error "rules: clock layer range $low-$high did not reach the database"
  }
  puts "rules: clock trunk on $low-$high"
}
