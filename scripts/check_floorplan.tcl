# Floorplan and scan check
#
# openroad -exit -no_init scripts/check_floorplan.tcl
#   CHECK_ODB      placed database, default build/place/place.odb
#   SCAN_STITCHED  1 once scan chains are stitched, default 0

source [file dirname [info script]]/check_common.tcl

check::run "check_floorplan" {
  set block [check::open_database [check::environment CHECK_ODB build/place/place.odb]]
  set scan_stitched [check::environment SCAN_STITCHED 0]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts "Die [check::um [$die dx]] x [check::um [$die dy]] um, core [check::um [$core dx]] x [check::um [$core dy]] um"

  # Sort the instances
  set macros {}
  set cells {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      lappend cells $inst
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Check utilization
  # Cells, taps and macros over the core, as sign-off counts it. The band
  # allows for repair and the tree moving the placed figure a few points.
  set low 45.0
  set high 55.0
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
  check::expect [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f %% (band %.0f to %.0f %%), cells %.0f um2, macros %.0f um2" $utilization $low $high \
       [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

  # Check die grid
  set step [expr {round(0.256 * $dbu)}]
  set values [list [$die xMin] [$die yMin] [$die dx] [$die dy]]
  set off_grid [lmap value $values {expr {$value % $step}}]
  check::expect [expr {[lsort -unique $off_grid] eq "0"}] "die grid" \
    "origin [check::um [$die xMin]] [check::um [$die yMin]], size [check::um [$die dx]] x [check::um [$die dy]] um on 0.256 um"

  # Order the macros west to east
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set count [llength $macros]
  check::expect [expr {$count >= 6 && $count <= 10 && $count % 2 == 0}] "macro count" "$count macros in pairs"

  # Check flush south edge and orientation
  set wrong_edge {}
  set wrong_orient {}
  set index 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] != [$core yMin]} {
      lappend wrong_edge "[$macro getName] at y [check::um [$box yMin]]"
    }
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$macro getOrient] ne $expected} {
      lappend wrong_orient "B$index [$macro getName] [$macro getOrient], expected $expected"
    }
    incr index
  }
  check::expect [expr {[llength $wrong_edge] == 0}] "macros on south edge" \
    [expr {[llength $wrong_edge] ? [join $wrong_edge ", "] : "all flush with core y [check::um [$core yMin]]"}]
  check::expect [expr {[llength $wrong_orient] == 0}] "macro orientation" \
    [expr {[llength $wrong_orient] ? [join $wrong_orient ", "] : "MY and R0 alternate west to east"}]

  # Check pin edges face the shared column
  set facing {}
  set columns {}
  for {set index 0} {$index + 1 < $count} {incr index 2} {
    set west [lindex $macros $index]
    set east [lindex $macros $index+1]
    foreach macro [list $west $east] side {east west} {
      set box [$macro getBBox]
      set pins_x {}
      foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          set pin_box [$iterm getBBox]
          lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set pins_x [lsort -integer $pins_x]
      if {$side eq "east" && [lindex $pins_x 0] <= $middle
          || $side eq "west" && [lindex $pins_x end] >= $middle} {
        lappend facing "[$macro getName] pins not on its $side edge"
      }
    }
    lappend columns [check::um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
  check::expect [expr {[llength $facing] == 0}] "macro pin edges" \
    [expr {[llength $facing] ? [join $facing ", "] : "each pair faces its column, widths $columns um"}]

  # Check the backs of neighbouring pairs
  # A gap narrower than 14 um gets no tap in its rows, so pairs must abut.
  set narrow {}
  for {set index 1} {$index + 1 < $count} {incr index 2} {
    set gap [expr {[[[lindex $macros $index+1] getBBox] xMin] - [[[lindex $macros $index] getBBox] xMax]}]
    if {$gap != 0 && $gap < 14 * $dbu} {
      lappend narrow "B$index to B[expr {$index + 1}] [check::um $gap] um"
    }
  }
  check::expect [expr {[llength $narrow] == 0}] "macro pairs abut" \
    [expr {[llength $narrow] ? [join $narrow ", "] : "no untappable gap between pairs"}]

  # Check keep-outs
  # Every macro edge that faces logic keeps 1 um free of cells, and of rows
  # unless the macro carries a halo that the placer honours. Row ends snap to
  # the site grid, so one site less is allowed.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set keepout [expr {round(1.0 * $dbu) - $site_width}]
  set boxes {}
  foreach macro $macros {
    lappend boxes [$macro getBBox]
  }
  set bands {}
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    set sides [list \
      west [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]] \
      east [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]] \
      north [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]] \
      south [list [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]]]
    foreach {side band} $sides {
      lassign $band x1 y1 x2 y2
      if {$x1 < [$core xMin] || $x2 > [$core xMax] || $y1 < [$core yMin] || $y2 > [$core yMax]} {
        continue
      }
      set abutted 0
      foreach other $boxes {
        if {$other ne $box && [$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
          set abutted 1
        }
      }
      if {!$abutted} {
        lappend bands [list [$macro getName] $side $x1 $y1 $x2 $y2 [expr {$halo ne "NULL" && $halo ne ""}]]
      }
    }
  }
  set intruders {}
  foreach band $bands {
    lassign $band name side x1 y1 x2 y2 has_halo
    if {!$has_halo} {
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
          lappend intruders "row [$row getName] in the $side keep-out of $name"
          break
        }
      }
    }
    foreach inst $cells {
      set cell_box [$inst getBBox]
      if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
        lappend intruders "[$inst getName] in the $side keep-out of $name"
      }
    }
  }
  check::expect [expr {[llength $bands] > 0 && [llength $intruders] == 0}] "macro keep-outs" \
    [expr {[llength $intruders] ? "[llength $intruders] intrusions, [join [lrange $intruders 0 4] {, }]" \
             : "[llength $bands] macro edges facing logic keep [check::um $keepout] um clear"}]

  # Check pin sides
  set sides {
    {key_*} north
    {result_*} south
    {write_* reg_* scan_* mgmt_clk core_rst_n mgmt_rst_n} west
    {core_clk} north
  }
  set misplaced {}
  set unassigned {}
  set key_x {}
  set clock_x {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } else {
      set side inside
    }
    set expected ""
    foreach {patterns pin_side} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $pin_side
        }
      }
    }
    incr pin_count
    if {$expected eq ""} {
      lappend unassigned $name
    } elseif {$side ne $expected} {
      lappend misplaced "$name $side, expected $expected"
    }
    if {[string match key_* $name]} {
      lappend key_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$name eq "core_clk"} {
      set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  check::expect [expr {[llength $misplaced] == 0 && [llength $unassigned] == 0 && $pin_count > 0}] "pin sides" \
    [expr {[llength $misplaced] + [llength $unassigned] ? \
             "[llength $misplaced] on the wrong side ([join [lrange $misplaced 0 4] {, }]), [llength $unassigned] without a side ([join [lrange $unassigned 0 4] {, }])" \
             : "$pin_count pins on their sides"}]

  # Check the key spread and the clock position
  # Keys spread over at least three quarters of the width, and core_clk lies
  # within a tenth of the width of the middle.
  set key_x [lsort -integer $key_x]
  set spread [expr {[llength $key_x] ? 100.0 * ([lindex $key_x end] - [lindex $key_x 0]) / [$die dx] : 0.0}]
  check::expect [expr {$spread >= 75.0}] "key pin spread" [format "%d key pins over %.0f %% of the width" [llength $key_x] $spread]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set clock_offset [expr {$clock_x eq "" ? 1e9 : abs($clock_x - $middle)}]
  check::expect [expr {$clock_offset <= 0.1 * [$die dx]}] "core_clk position" \
    [expr {$clock_x eq "" ? "no core_clk pin" : "[check::um $clock_offset] um from the middle of the north edge"}]

  # Check the reserved-track blockages
  set tech [ord::get_db_tech]
  foreach name $rules::reserved_layers {
    set expected {}
    foreach centre [rules::reserved_track_dbu $name] {
      dict set expected [rules::reserved_band $name $centre] 0
    }
    set width [[$tech findLayer $name] getWidth]
    set stray 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $name} {
        continue
      }
      set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $expected $band]} {
        dict set expected $band 1
      } elseif {min([$box dx], [$box dy]) <= $width} {
        incr stray
      }
    }
    set missing [llength [lsearch -all [dict values $expected] 0]]
    lassign [rules::track_grid $name] first pitch
    check::expect [expr {[dict size $expected] > 0 && $missing == 0 && $stray == 0}] "reserved $name" \
      "[expr {[dict size $expected] - $missing}] of [dict size $expected] tracks blocked, $stray track-wide blockages elsewhere, pitch [check::um [expr {4 * $pitch}]] um"
  }

  # Check padding
  lassign [check::padding] padded violations examples
  check::expect [expr {$padded > 0 && $violations == 0}] padding \
    "$padded padded cells, $violations without a free site beside them[expr {$violations ? " ([join $examples {, }])" : ""}]"

  # Check routing layers
  set low_layer [$block getMinRoutingLayer]
  set high_layer [$block getMaxRoutingLayer]
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set layer_names [lmap level [list $low_layer $high_layer] {
    expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "unset"}
  }]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  check::expect [expr {$low_layer >= 1 && $high_layer == $top_level && [llength $high_pins] == 0}] "signal layers" \
    "[join $layer_names -] in the database, [llength $high_pins] signal pins above M7"
  set clock_low [$block getMinLayerForClock]
  set clock_high [$block getMaxLayerForClock]
  if {$clock_low > 0 && $clock_high > 0} {
    check::result NOTE "clock layers" \
      "[[$tech findRoutingLayer $clock_low] getName]-[[$tech findRoutingLayer $clock_high] getName] in the database, the clock stage sets M6-M7"
  }

  # Check scan chains
  set flops {}
  set scan_flops 0
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      lappend flops $inst
      if {[string match SDF* $master_name]} {
        incr scan_flops
      }
    }
  }
  set scan_in {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend scan_in $bterm
    }
  }
  if {$scan_flops == 0} {
    set detail "chains not yet stitched, [llength $flops] flops, none of them scan flops, [llength $scan_in] scan_in ports"
    if {$scan_stitched} {
      check::result FAIL "scan chains" $detail
    } else {
      check::result NOTE "scan chains" "$detail (SCAN_STITCHED=0)"
    }
  } else {
    source [file dirname [info script]]/check_scan.tcl
  }
}
