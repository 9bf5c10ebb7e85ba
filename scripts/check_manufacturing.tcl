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
  # A net that feeds a clock buffer or inverter lies between the root and the
  # last buffer level. Nets that feed only registers, clock gates or SRAMs are
  # leaves, and the clock gates' outputs start new subtrees.
  set roles {}
  set pending {}
  foreach port [check::environment CLOCK_PORTS "core_clk mgmt_clk"] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "clock port $port is not in the design"
    }
    lappend pending [$bterm getNet]
  }
  set mixed 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $roles $net]} {
      continue
    }
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set is_buffer [check::is_buffer $master]
      if {$is_buffer} {
        incr buffers
      } else {
        incr sinks
      }
      if {$is_buffer || [check::is_clock_gate $master]} {
        foreach output [check::signal_terms $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    dict set roles $net [expr {$buffers > 0 ? "trunk" : "leaf"}]
    if {$buffers > 0 && $sinks > 0} {
      incr mixed
    }
  }
  set trunk [lmap {net role} $roles {expr {$role eq "trunk" ? $net : [continue]}}]
  puts "Clock nets: [dict size $roles], of which [llength $trunk] lie above the last buffer level ($mixed also feed sinks)"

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
    "[llength $trunk] trunk nets, [llength $unrouted] without wires[expr {[llength $unrouted] ? " ([join [lrange $unrouted 0 4] {, }])" : ""}]"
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
}
