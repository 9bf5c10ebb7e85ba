# Wires across the macro pairs

# Read global-route guides into a list of {layer xMin yMin xMax yMax}
proc read_guide_boxes {file} {
  set channel [open $file r]
  set boxes {}
  while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 5 && [string is integer -strict [lindex $fields 0]]} {
      lassign $fields x1 y1 x2 y2 layer
      lappend boxes [list $layer $x1 $y1 $x2 $y2]
    }
  }
  close $channel
  if {[llength $boxes] == 0} {
    error "report_cuts: no guides in $file"
  }
  return $boxes
}

# Count the tracks of a horizontal layer in a band, and those lost at x
# to the reserved tracks and the supply straps.
proc count_tracks {layer_name x low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set reserved {}
  if {$layer_name in $rules::reserved_layers} {
    foreach centre [rules::reserved_track_dbu $layer_name] {
      dict set reserved $centre 1
    }
  }
  set straps {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && [$box xMax] >= $x} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set half [expr {[$layer getWidth] / 2}]
  set total 0
  set reserved_count 0
  set strap_count 0
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
    lassign [$grid getGridPatternY $pattern] first count pitch
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$first + $index * $pitch}]
      if {$y < $low || $y >= $high} {
        continue
      }
      incr total
      if {[dict exists $reserved $y]} {
        incr reserved_count
        continue
      }
      foreach strap $straps {
        if {[lindex $strap 0] < $y + $half && [lindex $strap 1] > $y - $half} {
          incr strap_count
          break
        }
      }
    }
  }
  return [list $total $reserved_count $strap_count]
}

proc report_cuts {guide_file output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes [read_guide_boxes $guide_file]

  # Find the cuts: the middle of the west macro, then each back-to-back pair
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  if {[llength $macros] < 2} {
    error "report_cuts: [llength $macros] macros found"
  }
  set first [[lindex $macros 0] getBBox]
  set cuts [list [list "west region | column 0" [expr {([$first xMin] + [$first xMax]) / 2}]]]
  for {set index 1} {$index + 1 < [llength $macros]} {incr index 2} {
    set column [expr {($index - 1) / 2}]
    lappend cuts [list "column $column | column [expr {$column + 1}]" [[[lindex $macros $index] getBBox] xMax]]
  }
  set macro_top [[[lindex $macros 0] getBBox] yMax]
  set macro_bottom [[[lindex $macros 0] getBBox] yMin]
  set bands [list macros $macro_bottom $macro_top north $macro_top [$core yMax]]

  # Count the guides across each cut by band and layer
  set report [open $output w]
  puts $report [format "%-24s %7s  %-7s %-5s %6s %8s %6s %6s %6s %6s" \
    cut "x um" band layer tracks reserved straps free wires "use %"]
  set worst 0.0
  foreach cut $cuts {
    lassign $cut name x
    set crossing {}
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$x1 < $x && $x2 > $x} {
        set y [expr {($y1 + $y2) / 2}]
        foreach {band low high} $bands {
          if {$y >= $low && $y < $high} {
            dict incr crossing "$band $layer"
          }
        }
      }
    }
    set cut_free 0
    set cut_wires 0
    set label $name
    foreach {band low high} $bands {
      foreach layer_name {M2 M4 M6} {
        set wires [expr {[dict exists $crossing "$band $layer_name"] ? [dict get $crossing "$band $layer_name"] : 0}]

        # Only M6 crosses the macros, and M4 and M6 the north band
        set counted [expr {$layer_name eq "M6" || ($layer_name eq "M4" && $band eq "north")}]
        if {!$counted} {
          if {$wires > 0} {
            puts $report [format "%-24s %7.2f  %-7s %-5s %6s %8s %6s %6s %6d %6s" \
              $label [expr {double($x) / $dbu}] $band $layer_name - - - - $wires -]
            set label ""
            incr cut_wires $wires
          }
          continue
        }
        lassign [count_tracks $layer_name $x $low $high] total reserved straps
        set free [expr {$total - $reserved - $straps}]
        incr cut_free $free
        incr cut_wires $wires
        puts $report [format "%-24s %7.2f  %-7s %-5s %6d %8d %6d %6d %6d %6.1f" \
          $label [expr {double($x) / $dbu}] $band $layer_name $total $reserved $straps $free $wires \
          [expr {$free ? 100.0 * $wires / $free : 0.0}]]
        set label ""
      }
    }
    set share [expr {$cut_free ? 100.0 * $cut_wires / $cut_free : 100.0}]
    set worst [expr {max($worst, $share)}]
    puts $report [format "%-24s %7s  %-7s %-5s %6s %8s %6s %6d %6d %6.1f" "" "" all "" "" "" "" $cut_free $cut_wires $share]
  }
  puts $report [format "Worst cut %.1f %% of its free tracks, aim under 60 %%" $worst]
  close $report
  puts [format "Cuts: worst %.1f %% of free tracks, table in %s" $worst $output]
}
