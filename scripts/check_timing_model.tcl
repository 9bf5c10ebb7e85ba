# Timing model check

source [file dirname [info script]]/check_common.tcl

# Returns the arcs of one pin of a model as a dict keyed by
# "related_pin timing_type table", each {index values}, index empty for a scalar
proc check::model_arcs {path pin_name} {
  if {![file exists $path]} {
    error "model $path does not exist"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set arcs {}
  set capacitance ""
  set inside 0
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)} $line -> name]} {
      set inside [expr {$name eq $pin_name}]
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^capacitance : ([-0-9.eE]+);} $line -> value] && $capacitance eq ""} {
      set capacitance $value
    } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\w+)\(\w+\) \{} $line -> table]} {
      set index {}
    } elseif {[regexp {^index_1\("([^"]+)"\);} $line -> numbers]} {
      set index [lmap value [split $numbers ,] {string trim $value}]
    } elseif {[regexp {^values\("([^"]+)"\);} $line -> numbers]} {
      dict set arcs "$related $type $table" [list $index [lmap value [split $numbers ,] {string trim $value}]]
    }
  }
  if {$capacitance eq ""} {
    error "model $path has no pin $pin_name"
  }
  return [dict create capacitance $capacitance arcs $arcs]
}

# Returns a table's value at the given load, linear between and beyond its points
proc check::table_value {index values load} {
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x1 [lindex $index $segment]
  set x2 [lindex $index [expr {$segment + 1}]]
  set y1 [lindex $values $segment]
  set y2 [lindex $values [expr {$segment + 1}]]
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

proc check::model_arc {model key} {
  if {![dict exists $model arcs $key]} {
    error "model has no arc $key"
  }
  return [dict get $model arcs $key]
}

# Returns the worst setup margin from an input to the registers of a clock
# It is the period less the worst slack with the input arriving at the clock
# edge, which is the data delay less the capture clock latency plus the
# register's setup time.
proc check::setup_margin {port clock edge} {
  unset_input_delay [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]
  set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no setup path from $port to $clock"
  }
  set period [get_property [get_clocks $clock] period]
  return [expr {$period - [get_property [lindex $paths 0] slack]}]
}

# Returns the latest arrival at an output from the clock edge
proc check::output_arrival {port clock edge} {
  unset_output_delay [get_ports $port]
  set_output_delay 0 -clock $clock [get_ports $port]
  set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path from $clock to $port"
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

check::run "check_timing_model" {
  if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
  }
  if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build
  }
  source $check::repository/flow/setup.tcl
  set corner [check::environment CHECK_CORNER slow]
  set model_file [check::environment CHECK_MODEL build/handoff/${design}_$corner.lib]
  set netlist [check::environment CHECK_NETLIST build/handoff/$design.v]
  set spef [check::environment CHECK_SPEF build/handoff/$design.spef]
  foreach file [list $model_file $netlist $spef] {
    if {![file exists $file]} {
      error "$file does not exist"
    }
  }
  puts "Model $model_file, $corner corner"

  # Read this corner's cell views
  source $platform/liberty_suppressions.tcl
  foreach file [corner_views $corner] {
    read_liberty $file
  }
  read_liberty $sram_liberty

  # Time the hand-off netlist on its own parasitics
  read_lef $tech_lef
  foreach file [concat $cell_lefs [list $sram_lef]] {
    read_lef $file
  }
  read_verilog $netlist
  link_design $design
  set ::clock_tree_built 1
  rename ::set_driving_cell ::check_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc $check::repository/constraints/func.sdc
  rename ::set_driving_cell {}
  rename ::check_set_driving_cell ::set_driving_cell

  # Set aside what the model leaves to the chip
  # The model is written without port delays, derates and clock uncertainty,
  # which the chip applies to it, so the block is timed without them too. The
  # output load of the constraints stays, and the model is read at that load.
  set output_load 5.0
  unset_timing_derate
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  read_spef $spef
  report_parasitic_annotation

  # Compare the arcs
  # Both sides come from the same delay calculation. Setup margins differ only
  # by the model's five printed decimals, so 1%, or 0.5 ps on small figures, is
  # allowed. An output arc is the driver's own table shifted by the block's
  # delay, which leaves out the port wire's capacitance of about 1 fF, so 1% or
  # 3 ps is allowed there. A model from another corner or database, or a
  # scaled arc, is off by more.
  set arcs {
    key_valid     core_clk setup
    key_data[0]   core_clk setup
    key_data[415] core_clk setup
    result_valid  core_clk output
    result_hit    core_clk output
    reg_req       mgmt_clk setup
    reg_wdata[0]  mgmt_clk setup
    reg_ack       mgmt_clk output
    reg_rdata[0]  mgmt_clk output
  }
  foreach {port clock kind} $arcs {
    set model [check::model_arcs $model_file $port]
    foreach edge {rise fall} {
      if {$kind eq "setup"} {
        lassign [check::model_arc $model "$clock setup_rising ${edge}_constraint"] index values
        set model_value [check::table_value $index $values 0]
        set block_value [check::setup_margin $port $clock $edge]
        set label "setup $port $edge"
      } else {
        set load $output_load
        lassign [check::model_arc $model "$clock rising_edge cell_$edge"] index values
        set model_value [check::table_value $index $values $load]
        set block_value [check::output_arrival $port $clock $edge]
        set label "$clock to $port $edge"
      }
      set difference [expr {$model_value - $block_value}]
      set allowed [expr {max($kind eq "setup" ? 0.5 : 3.0, 0.01 * abs($block_value))}]
      check::expect [expr {abs($difference) <= $allowed}] $label \
        [format "model %.2f ps, block %.2f ps, difference %+.2f ps, allowed %.2f ps" $model_value $block_value $difference $allowed]
    }
  }
}
