# Clock leaf net report

source [file dirname [info script]]/check_common.tcl

# Returns {length layers} of the routed wire of a net, without its special wiring
proc wire_figures {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {0 {}}
  }
  set length 0
  set layers {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set box [$shape getBox]
      set long [expr {max([$box dx], [$box dy])}]
      set short [expr {min([$box dx], [$box dy])}]
      incr length [expr {$long - $short}]
      set layer [$shape getTechLayer]
      dict set layers [$layer getRoutingLevel] [$layer getName]
    }
  }
  set names [lmap level [lsort -integer [dict keys $layers]] {dict get $layers $level}]
  return [list $length $names]
}

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

check::run "clock_leaf_report" {
  set block [check::open_database [check::environment CHECK_ODB build/eco/final.odb]]
  set dbu [$block getDbUnitsPerMicron]

  # Trace the clock networks from their ports
  # Leaves are the nets below the last buffer level (check::clock_nets).
  set visited [check::clock_nets $block [check::environment CLOCK_PORTS "core_clk mgmt_clk"]]
  set leaves {}
  set trunk 0
  dict for {net role} $visited {
    lassign $role kind port
    if {$kind eq "trunk"} {
      incr trunk
    } else {
      dict set leaves $net $port
    }
  }
  puts "Clock nets: [dict size $visited], [dict size $leaves] leaf nets and $trunk above the last buffer level"
  set per_clock {}
  dict for {net port} $leaves {
    dict incr per_clock $port
  }
  puts "Leaf nets by clock: [join [lmap {port count} $per_clock {string cat "$port $count"}] {, }]"
  check::expect [expr {[dict size $leaves] > 0}] "leaf nets traced" "[dict size $leaves] leaf nets of [dict size $visited] clock nets"

  # Collect the SRAM outlines
  # A net must reach more than the pin access distance into an SRAM to count
  # as crossing it, so that a net ending on the SRAM's own clock pin does not.
  set inset [expr {round($rules::pin_access_um * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $macros] == 0} {
    error "no SRAM in the design"
  }
  puts "SRAMs: [llength $macros]"

  # Measure each leaf net
  set rows {}
  set routed 0
  dict for {net port} $leaves {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set driver_name [[$driver getInst] getName]
      set driver_cell [[[$driver getInst] getMaster] getName]
      set points [list [pin_centre [$driver getBBox]]]
    } else {
      set driver_name $port
      set driver_cell port
      set points [list [pin_centre [[lindex [$net getBTerms] 0] getBBox]]]
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
        lappend points [pin_centre [$iterm getBBox]]
      }
    }
    if {$sinks == 0} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set width [expr {double($x_high - $x_low) / $dbu}]
    set height [expr {double($y_high - $y_low) / $dbu}]
    lassign [wire_figures $net] wire_length layers
    set wire_length [expr {double($wire_length) / $dbu}]
    if {$wire_length > 0} {
      incr routed
      set length $wire_length
    } else {
      set length [expr {$width + $height}]
    }

    # find the SRAMs between the pins or under the span
    set crossed {}
    foreach macro $macros {
      lassign $macro name left bottom right top
      set between [expr {$x_low < $left && $x_high > $right}]
      set over [expr {$x_low < $right - $inset && $x_high > $left + $inset
                      && $y_low < $top - $inset && $y_high > $bottom + $inset}]
      if {$between || $over} {
        lappend crossed $name
      }
    }
    lappend rows [list [$net getName] $port $driver_name $driver_cell $sinks $width $height \
      [expr {$width + $height}] $wire_length $layers $crossed $length]
  }
  puts "Measured [llength $rows] leaf nets, $routed of them with routed wires"
  check::expect [expr {[llength $rows] > 0}] "leaf nets measured" "[llength $rows] nets with a driver and sinks"

  # Count nets by length
  # Routed nets are counted by their wire length, the others by half-perimeter.
  if {$routed == [llength $rows]} {
    set basis "routed length"
  } elseif {$routed == 0} {
    set basis "half-perimeter"
  } else {
    set basis "routed length for $routed nets, half-perimeter for [expr {[llength $rows] - $routed}]"
  }
  set bins {10 20 40 80}
  set labels {"under 10 um" "10-20 um" "20-40 um" "40-80 um" "80 um and over"}
  set counts [lrepeat [llength $labels] 0]
  foreach row $rows {
    set length [lindex $row end]
    set index 0
    while {$index < [llength $bins] && $length >= [lindex $bins $index]} {
      incr index
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  puts "Leaf nets by length ($basis):"
  foreach label $labels count $counts {
    puts [format "  %-16s %6d" $label $count]
  }

  # List the longest nets
  set longest [lrange [lsort -real -decreasing -index end $rows] 0 19]
  puts "Longest [llength $longest] leaf nets:"
  puts [format "  %5s %15s %7s %7s  %-12s %5s  %s" sinks "span um" hpwl routed layers SRAMs "net, driver (cell), clock"]
  foreach row $longest {
    lassign $row name port driver_name driver_cell sinks width height hpwl wire_length layers crossed
    puts [format "  %5d %6.1f x %-6.1f %7.1f %7s  %-12s %5d  %s, %s (%s), %s" \
      $sinks $width $height $hpwl [expr {$wire_length > 0 ? [format %.1f $wire_length] : "-"}] \
      [expr {[llength $layers] ? [join $layers ,] : "-"}] [llength $crossed] \
      $name $driver_name $driver_cell $port]
  }

  # Check that no leaf net crosses an SRAM
  set crossing [lmap row $rows {expr {[llength [lindex $row 10]] ? [lindex $row 0] : [continue]}}]
  check::expect [expr {[llength $crossing] == 0}] "leaf nets past SRAMs" \
    "[llength $crossing] of [llength $rows] leaf nets have sinks on both sides of an SRAM or cross one[expr {[llength $crossing] ? " ([join [lrange $crossing 0 4] {, }])" : ""}]"
}
