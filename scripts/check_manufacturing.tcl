# Manufacturability measurement
#
# openroad -exit -no_init scripts/check_manufacturing.tcl
#   CHECK_ODB    routed database, default build/eco/final.odb
#   CLOCK_PORTS  default "core_clk mgmt_clk"

source [file dirname [info script]]/check_common.tcl

check::run "check_manufacturing" {
  set block [check::open_database [check::environment CHECK_ODB build/eco/final.odb]]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  # Trace the clock networks from their ports
  # The trunk is every net from a clock port to the input of a last-level
  # buffer, through clock gates (check::clock_nets).
  set roles [check::clock_nets $block [check::environment CLOCK_PORTS "core_clk mgmt_clk"]]
  set trunk {}
  set mixed 0
  set gate_inputs 0
  dict for {net role} $roles {
    if {[lindex $role 0] ne "trunk"} {
      continue
    }
    lappend trunk $net
    incr mixed [lindex $role 2]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [check::is_clock_gate [[$iterm getInst] getMaster]]} {
        incr gate_inputs
        break
      }
    }
  }
  puts "Clock nets: [dict size $roles], of which [llength $trunk] lie above the last buffer level ($gate_inputs feed clock gates, $mixed also feed registers or SRAMs)"

  # Check trunk layers
  # Pin access is a via or wire below M6 that lies wholly within 1 um of a pin
  # of the same net, which covers the via stack and the short jog onto it.
  set access [expr {round(1.0 * $dbu)}]
  set lowest [[$tech findLayer M6] getRoutingLevel]
  set low_shapes 0
  set access_shapes 0
  set offenders {}
  set unrouted {}
  foreach net $trunk {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set shapes [check::wire_shapes $net]
    if {[llength $shapes] == 0} {
      lappend unrouted [$net getName]
      continue
    }
    set outside 0
    foreach shape $shapes {
      lassign $shape kind bottom top rect
      if {[[$tech findLayer $bottom] getRoutingLevel] >= $lowest} {
        continue
      }
      incr low_shapes
      lassign $rect x1 y1 x2 y2
      set near 0
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        if {$x1 >= $px1 - $access && $x2 <= $px2 + $access && $y1 >= $py1 - $access && $y2 <= $py2 + $access} {
          set near 1
          break
        }
      }
      if {$near} {
        incr access_shapes
      } else {
        incr outside
      }
    }
    if {$outside} {
      lappend offenders "[$net getName] ($outside)"
    }
  }
  check::expect [expr {[llength $trunk] > 0 && [llength $unrouted] == 0}] "clock trunk routed" \
    "[llength $trunk] trunk nets ($gate_inputs into clock gates), [llength $unrouted] without wires[expr {[llength $unrouted] ? " ([join [lrange $unrouted 0 4] {, }])" : ""}]"
  check::expect [expr {[llength $offenders] == 0}] "clock trunk layers" \
    "$low_shapes shapes below M6, $access_shapes of them pin access, [expr {$low_shapes - $access_shapes}] outside in [llength $offenders] nets[expr {[llength $offenders] ? " ([join [lrange $offenders 0 4] {, }])" : ""}]"

  # Check padding
  lassign [check::padding] padded violations examples
  check::expect [expr {$padded > 0 && $violations == 0}] padding \
    "$padded padded cells, $violations without a free site beside them[expr {$violations ? " ([join $examples {, }])" : ""}]"

  # Collect the reserved bands of each layer
  set bands {}
  foreach name $rules::reserved_layers {
    set centres [rules::reserved_track_dbu $name]
    if {[llength $centres] < 2} {
      error "$name has [llength $centres] reserved tracks"
    }
    set first [lindex $centres 0]
    set period [expr {[lindex $centres 1] - $first}]
    set half [expr {[[$tech findLayer $name] getWidth] / 2}]
    set axis [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    dict set bands $name [list $axis $first $period $half [lindex $centres end]]
  }

  # Check that nothing lies on a reserved track
  # A via is judged by its outline on both of its layers.
  set counts {}
  set examples {}
  set checked 0
  foreach net [$block getNets] {
    foreach shape [check::wire_shapes $net] {
      lassign $shape kind bottom top rect
      foreach name [lsort -unique [list $bottom $top]] {
        if {![dict exists $bands $name]} {
          continue
        }
        incr checked
        lassign [dict get $bands $name] axis first period half last
        lassign $rect x1 y1 x2 y2
        if {$axis eq "y"} {
          set low $y1
          set high $y2
        } else {
          set low $x1
          set high $x2
        }
        set index [expr {max(0, int(floor(double($low - $half - $first) / $period)) + 1)}]
        set centre [expr {$first + $index * $period}]
        if {$centre <= $last && $centre - $half < $high && $centre + $half > $low} {
          dict incr counts "$name [expr {[$net isSpecial] ? "supply" : "signal"}] $kind"
          if {[llength $examples] < 5} {
            lappend examples "[$net getName] $kind on $name at [check::um $x1] [check::um $y1]"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {[dict exists $bands $name]} {
          lassign [dict get $bands $name] axis first period half last
          set low [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]
          set high [expr {$axis eq "y" ? [$box yMax] : [$box xMax]}]
          set index [expr {max(0, int(floor(double($low - $half - $first) / $period)) + 1)}]
          set centre [expr {$first + $index * $period}]
          if {$centre <= $last && $centre - $half < $high && $centre + $half > $low} {
            dict incr counts "$name pin"
          }
        }
      }
    }
  }
  set total 0
  dict for {key value} $counts {
    incr total $value
  }
  check::expect [expr {$checked > 0 && $total == 0}] "reserved tracks" \
    "$checked M6 and M7 shapes, $total on a reserved track[expr {$total ? " ([join [lmap {key value} $counts {string cat "$key $value"}] {, }]; [join $examples {, }])" : ""}]"

  # Read the spacing table of each reserved layer
  # A minimum-width wire is imagined on every reserved track from die edge to
  # die edge, and every M6 and M7 shape of the block must keep the spacing
  # that the table gives for the wider of the two. The kit asks 0.032 um
  # beside a 0.032 um wire but 0.072 um beside anything wider.
  set tables {}
  set unread {}
  foreach name $rules::reserved_layers {
    set layer [$tech findLayer $name]
    set wire_width [$layer getMinWidth]
    if {$wire_width <= 0} {
      set wire_width [$layer getWidth]
    }
    set spacing [check::table_spacing $layer $wire_width $wire_width 0]
    if {$spacing eq "" || $spacing <= 0} {
      lappend unread $name
      continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set centres [rules::reserved_track_dbu $name]
    dict set tables $name [list $layer $horizontal $wire_width $centres]
    set strap [expr {5 * $wire_width}]
    puts "Reserved $name: [llength $centres] tracks, a [check::um $wire_width] um wire needs [check::um $spacing] um to a wire of its width and [check::um [check::table_spacing $layer $wire_width $strap 0]] um to one of [check::um $strap] um"
  }

  if {[llength $unread]} {
    check::result FAIL "reserved spacing" "no width spacing table (SPACINGTABLE PARALLELRUNLENGTH or TWOWIDTHS) for [join $unread { and }] in the database"
  } else {
    # Collect the M6 and M7 shapes
    # Each entry is {owner layer rect}.
    set shapes {}
    foreach net [$block getNets] {
      foreach shape [check::layer_shapes $net $rules::reserved_layers] {
        lassign $shape kind name rect
        lappend shapes [list "[$net getName] $kind" $name $rect]
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set name [[$box getTechLayer] getName]
          if {$name in $rules::reserved_layers} {
            lappend shapes [list "[$bterm getName] pin" $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          }
        }
      }
    }

    # Read the pins and obstructions of masters that reach M6 or M7
    set master_boxes {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set boxes {}
        foreach box [$master getObstructions] {
          lappend boxes [list "" $box]
        }
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              lappend boxes [list [$mterm getName] $box]
            }
          }
        }
        foreach entry $boxes {
          lassign $entry term box
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && $layer ne "" && [$layer getName] in $rules::reserved_layers} {
            dict lappend master_boxes [$master getName] [list $term [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          }
        }
      }
    }
    if {[dict size $master_boxes]} {
      foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![$inst isPlaced] || ![dict exists $master_boxes $master_name]} {
          continue
        }
        foreach entry [dict get $master_boxes $master_name] {
          lassign $entry term name rect
          set owner [expr {$term eq "" ? "[$inst getName] obstruction" : "[$inst getName]/$term pin"}]
          lappend shapes [list $owner $name [check::placed_rect $inst $rect]]
        }
      }
    }

    # Take the block obstructions other than the reserved track blockages
    set reserved_bands {}
    dict for {name table} $tables {
      foreach centre [lindex $table 3] {
        dict set reserved_bands [list $name {*}[rules::reserved_band $name $centre]] 1
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set name [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$name in $rules::reserved_layers && ![dict exists $reserved_bands [list $name {*}$rect]]} {
        lappend shapes [list obstruction $name $rect]
      }
    }
    puts "Reserved spacing: [llength $shapes] M6 and M7 shapes to measure, [dict size $master_boxes] masters with M6 or M7 geometry"

    # Measure each shape against the reserved tracks within its reach
    # The gap is taken across the track only, since the wire runs the whole
    # die. A negative gap is a shape lying on the track.
    set blocked {}
    set examples {}
    foreach shape $shapes {
      lassign $shape owner name rect
      lassign [dict get $tables $name] layer horizontal wire_width centres
      lassign $rect x1 y1 x2 y2
      if {$horizontal} {
        lassign [list $y1 $y2 [expr {$x2 - $x1}]] low high length
      } else {
        lassign [list $x1 $x2 [expr {$y2 - $y1}]] low high length
      }
      set shape_width [expr {min($x2 - $x1, $y2 - $y1)}]
      set needed [check::table_spacing $layer $wire_width $shape_width $length]
      set below [expr {$wire_width / 2}]
      set above [expr {$wire_width - $below}]
      set first [expr {[lsearch -sorted -integer -bisect $centres [expr {$low - $above - $needed}]] + 1}]
      set last [lsearch -sorted -integer -bisect $centres [expr {$high + $below + $needed - 1}]]
      for {set index $first} {$index <= $last} {incr index} {
        set centre [lindex $centres $index]
        set gap [expr {max($low - $centre - $above, $centre - $below - $high)}]
        if {![dict exists $blocked $name $centre]} {
          dict set blocked $name $centre 1
          if {[dict size [dict get $blocked $name]] <= 5} {
            dict lappend examples $name "$owner $name at [check::um $x1] [check::um $y1] width [check::um $shape_width], gap [check::um $gap] to the track at [expr {$horizontal ? "y" : "x"}] [check::um $centre] needs [check::um $needed]"
          }
        }
      }
    }

    # Report both layers
    set counts {}
    set failing 0
    dict for {name table} $tables {
      set count [expr {[dict exists $blocked $name] ? [dict size [dict get $blocked $name]] : 0}]
      incr failing $count
      lappend counts "$name $count of [llength [lindex $table 3]] tracks cannot carry a wire"
    }
    set shown {}
    for {set rank 0} {$rank < 5 && [llength $shown] < 5} {incr rank} {
      foreach name $rules::reserved_layers {
        if {[dict exists $examples $name] && $rank < [llength [dict get $examples $name]] && [llength $shown] < 5} {
          lappend shown [lindex [dict get $examples $name] $rank]
        }
      }
    }
    check::expect [expr {[llength $shapes] > 0 && $failing == 0}] "reserved spacing" \
      "[join $counts {, }], [llength $shapes] shapes measured[expr {[llength $shown] ? " ([join $shown {, }])" : ""}]"
  }
}
