# Core clock skew and insertion delay
#
# openroad -exit -no_init scripts/clock_report.tcl
#   CLOCK_ODB   clocked database, default build/clock/clock.odb

source [file dirname [info script]]/check_common.tcl

check::run "clock_report" {
  set odb [check::environment CLOCK_ODB build/clock/clock.odb]
  if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
  }
  if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build
  }
  source $check::repository/flow/setup.tcl

  # Read the slow corner alone
  source $platform/liberty_suppressions.tcl
  define_corners slow
  foreach file [dict get $liberty slow] {
    read_liberty -corner slow $file
  }
  read_liberty -corner slow $sram_liberty
  set block [check::open_database $odb]

  # Time the tree as built
  set ::clock_tree_built 1
  read_sdc $check::repository/constraints/func.sdc
  set_parasitics
  rules::clock_layers
  estimate_parasitics -placement

  # Collect the arrival at every core_clk register
  # Timing treats the SRAMs as registers too, so they are set apart here.
  set srams {}
  foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    dict set srams [get_full_name $cell] $cell
  }
  if {[dict size $srams] == 0} {
    error "no $sram_master in the design"
  }
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $srams $owner]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no register is clocked by core_clk"
  }
  set earliest ""
  set latest ""
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set mean [expr {$total / [llength $pins]}]
  puts [format "Registers: %d on core_clk, arrival %.1f to %.1f ps, mean %.1f ps" \
    [llength $pins] [lindex $earliest 0] [lindex $latest 0] $mean]
  puts "Earliest: [lindex $earliest 1]"
  puts "Latest:   [lindex $latest 1]"

  # List the SRAM clock pins against the mean
  set insertion [lindex $latest 0]
  dict for {name cell} $srams {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "$name/clk has no clock arrival"
    }
    set insertion [expr {max($insertion, $arrival)}]
    puts [format "SRAM %-36s %6.1f ps, %+6.1f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
  }

  # Compare with the specification's targets at the slow corner
  # The SRAMs are clocked apart on purpose, so skew counts registers only.
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  check::expect [expr {$skew <= 80.0}] "core clock skew" [format "%.1f ps, limit 80 ps" $skew]
  check::expect [expr {$insertion <= 350.0}] "core insertion delay" [format "%.1f ps, limit 350 ps" $insertion]
}
