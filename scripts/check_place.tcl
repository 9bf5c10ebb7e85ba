# Placement check

source [file dirname [info script]]/check_common.tcl

# Record every object query in the SDC itself that finds nothing
# The caller is matched by file alone, because OpenROAD's source runs the file
# inside a procedure of its own.
proc check::watch_queries {sdc} {
  variable empty_queries {}
  variable watched_file $sdc
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::check::original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::check::original_COMMAND {*}$args]
      set caller [info frame -1]
      if {[llength $found] == 0 && [dict exists $caller file]
          && [file normalize [dict get $caller file]] eq $::check::watched_file} {
        lappend ::check::empty_queries "line [dict get $caller line]: COMMAND [join $args]"
      }
      return $found
    }]
  }
}

proc check::release_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::check::original_$command ::$command
  }
}

check::run "check_place" {
  foreach name {FLOW_HOME BUILD_DIR} {
    if {![info exists ::env($name)]} {
      error "$name is not set, run the check through make"
    }
  }
  source $check::repository/flow/setup.tcl
  read_timing_views
  set database [check::environment CHECK_ODB build/place/place.odb]
  if {[file pathtype $database] eq "relative"} {
    set database [file join $check::repository $database]
  }
  set block [check::open_database $database]
  set_parasitics

  # Read the constraints, noting queries that match nothing and STA warnings
  set sdc [check::environment CHECK_SDC constraints/func.sdc]
  if {[file pathtype $sdc] eq "relative"} {
    set sdc [file join $check::repository $sdc]
  }
  if {![file exists $sdc]} {
    error "constraints $sdc do not exist"
  }
  puts "Constraints $sdc"
  check::watch_queries [file normalize $sdc]
  sta::redirect_string_begin
  set failed [catch {source $sdc} message]
  set warnings [sta::redirect_string_end]
  check::release_queries
  if {$failed} {
    error "sourcing $sdc stopped: $message"
  }
  set empty $check::empty_queries
  foreach query $empty {
    puts "  matches nothing, $query"
  }
  check::expect [expr {[llength $empty] == 0}] "sdc matches" \
    [expr {[llength $empty] ? "[llength $empty] queries match nothing" : "every query in [file tail $sdc] matches"}]
  set warning_lines [lsearch -all -inline -regexp [split $warnings "\n"] {WARNING|ERROR}]
  foreach line $warning_lines {
    puts "  $line"
  }
  check::expect [expr {[llength $warning_lines] == 0}] "sdc warnings" \
    [expr {[llength $warning_lines] ? "[llength $warning_lines] while reading" : "none while reading"}]

  # Check for unconstrained endpoints, unclocked registers and loops
  set setup_file [file rootname $database]_[file rootname [file tail $sdc]]_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay > $setup_file
  set channel [open $setup_file r]
  set findings [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
  close $channel
  foreach line [lrange $findings 0 19] {
    puts "  $line"
  }
  check::expect [expr {[llength $findings] == 0}] "constrained" \
    [expr {[llength $findings] ? "check_setup reports [llength $findings] lines, listed in $setup_file" \
             : "check_setup finds no unconstrained endpoint, unclocked register or loop"}]

  # Check the macros
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set status [$macro getPlacementStatus]
    if {$status ni {FIRM FIXED}} {
      lappend illegal "$name is $status"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name reaches outside the core"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid != 0} {
        lappend illegal "$name off the [check::um $grid] um grid"
        break
      }
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getId] > [$macro getId] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]
          && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        lappend illegal "$name overlaps row [$row getName]"
      }
    }
  }
  foreach item $illegal {
    puts "  $item"
  }
  check::expect [expr {[llength $macros] > 0 && [llength $illegal] == 0}] "macros" \
    [expr {[llength $illegal] ? "[llength $illegal] faults" \
             : "[llength $macros] macros FIRM or FIXED in the core, on the [check::um $grid] um grid, clear of each other and the rows"}]

  # Check that every supply pin is on its supply net
  set supply_nets {POWER VDD GROUND VSS}
  set open_pins {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {![dict exists $supply_nets $type]} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getName] ne [dict get $supply_nets $type]} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $open_pins 0 19] {
    puts "  not on its supply net, $pin"
  }
  check::expect [expr {$supply_pins > 0 && [llength $open_pins] == 0}] "supply pins" \
    "[expr {$supply_pins - [llength $open_pins]}] of $supply_pins supply pins on VDD or VSS"

  # Check that each supply grid is connected
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected]} {
      check::result FAIL "$net grid" "check_power_grid stopped: $connected"
    } else {
      check::expect [expr {$connected == 1}] "$net grid" \
        [expr {$connected == 1 ? "check_power_grid finds every shape connected" : "check_power_grid finds unconnected shapes"}]
    }
  }
}
