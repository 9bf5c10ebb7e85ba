# Integration figures

source [file dirname [info script]]/check_common.tcl

# Returns the edge of the die that a pin box touches
proc check::pin_edge {box die} {
  lassign $box x1 y1 x2 y2
  lassign $die left bottom right top
  if {$y2 == $top} {
    return north
  } elseif {$y1 == $bottom} {
    return south
  } elseif {$x1 == $left} {
    return west
  } elseif {$x2 == $right} {
    return east
  }
  return face
}

check::run "integration_figures" {
  if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
  }
  if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build
  }
  source $check::repository/flow/setup.tcl
  set corner [check::environment FIGURES_CORNER ""]

  # Read this corner's cell views before the database
  if {$corner ne ""} {
    if {$corner eq "typical"} {
      set corner_files [lmap file [dict get $liberty slow] {string map {_SS_ _TT_} $file}]
    } elseif {[dict exists $liberty $corner]} {
      set corner_files [dict get $liberty $corner]
    } else {
      error "unknown corner $corner, expected slow, typical or fast"
    }
    source $platform/liberty_suppressions.tcl
    foreach file $corner_files {
      read_liberty $file
    }
    read_liberty $sram_liberty
  }
  set block [check::open_database [check::environment CHECK_ODB build/eco/final.odb]]
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

  # List the pins by edge and group
  if {$corner eq ""} {
    puts "Die: origin [check::um [$die_box xMin]] [check::um [$die_box yMin]] um, [check::um [$die_box dx]] x [check::um [$die_box dy]] um"
    set groups {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      regsub {\[[0-9]+\]$} $name {} group
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set edge [check::pin_edge $rect $die]
          set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
          dict lappend groups "$edge $group" [list $along [[$box getTechLayer] getName]]
        }
      }
    }
    foreach key [lsort [dict keys $groups]] {
      lassign $key edge group
      set pins [lsort -integer -index 0 [dict get $groups $key]]
      set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
      set steps {}
      foreach previous [lrange $pins 0 end-1] next [lrange $pins 1 end] {
        if {[lindex $previous 1] eq [lindex $next 1]} {
          lappend steps [expr {[lindex $next 0] - [lindex $previous 0]}]
        }
      }
      set step [expr {[llength $steps] ? "[check::um [tcl::mathfunc::min {*}$steps]] um" : "-"}]
      puts [format "Pins: %-5s %-18s %4d on %-6s from %8s to %8s um, closest %s apart on one layer" $edge $group \
        [llength $pins] [join $layers ,] [check::um [lindex $pins 0 0]] [check::um [lindex $pins end 0]] $step]
    }
  } else {

    # Time the clocks as the models do
    # The models carry neither the driving cell on the clock ports nor the OCV
    # derates, so arrivals here count from the pin without them.
    set ::clock_tree_built 1
    rename ::set_driving_cell ::figures_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc $check::repository/constraints/func.sdc
    rename ::set_driving_cell {}
    rename ::figures_set_driving_cell ::set_driving_cell
    unset_timing_derate
    set spef [check::environment FIGURES_SPEF build/handoff/$design.spef]
    if {![file exists $spef]} {
      error "SPEF $spef does not exist"
    }
    read_spef $spef
    report_parasitic_annotation

    # Report the arrival at the registers and the SRAMs of each clock
    set srams {}
    foreach cell [get_cells -filter "ref_name == $sram_master" *] {
      dict set srams [get_full_name $cell] 1
    }
    foreach clock {core_clk mgmt_clk} {
      set registers {}
      set memories {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
          error "[get_full_name $pin] has no clock arrival"
        }
        if {[dict exists $srams [get_full_name [get_cells -of_objects $pin]]]} {
          lappend memories $arrival
        } else {
          lappend registers $arrival
        }
      }
      if {[llength $registers] == 0} {
        error "no register is clocked by $clock"
      }
      set earliest [tcl::mathfunc::min {*}$registers]
      set latest [tcl::mathfunc::max {*}$registers]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      puts [format "Clock: %-7s %-8s %5d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $corner $clock [llength $registers] $earliest $latest $mean [expr {$latest - $earliest}]]
      if {[llength $memories]} {
        puts [format "Clock: %-7s %-8s %5d SRAMs, arrival %.1f to %.1f ps" $corner $clock [llength $memories] \
          [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
      }
    }
  }
}
