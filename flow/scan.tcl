# Scan insertion

namespace eval ::scan {
  variable flop_master DFFHQNx1_ASAP7_75t_L
  variable scan_master SDFHx1_ASAP7_75t_L
  variable enable_port scan_enable

  # Scan ports of each clock domain, west to east along the strip
  variable chains {core_clk {0 1 2 3 4 5 6} mgmt_clk {7}}

  # Synchronizer stages stay next to each other and never end a chain, so
  # no first stage drives anything but its own second stage.
  variable synchronizers {
    u_register_port.u_acknowledge_sync.*
    u_request_sync.*
    u_core_reset.stage*
    u_mgmt_reset.stage*
  }

  # Only flops west of the westmost free flop plus this window are offered
  # to the nearest-neighbour walk, so it sweeps along the strip and leaves
  # no flop far behind its front.
  variable window 5.0
}

proc ::scan::block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "scan: no block loaded"
  }
  return $block
}

proc ::scan::enable_net {} {
  variable enable_port
  set bterm [[scan::block] findBTerm $enable_port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan: no $enable_port port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "scan: $enable_port drives no net"
  }
  return $net
}

proc ::scan::is_flop {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]
}

# Replace every flop by its scan twin, before placement
proc ::scan::replace_flops {} {
  variable flop_master
  variable scan_master
  set block [scan::block]
  set master [[ord::get_db] findMaster $scan_master]
  if {$master eq "NULL" || $master eq ""} {
    error "scan: $scan_master is not loaded"
  }
  set enable [scan::enable_net]

  # Collect the flops, each of which must have a scan twin
  set flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![scan::is_flop [$inst getMaster]]} {
      continue
    }
    if {$name ne $flop_master} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    }
    lappend flops $inst
  }

  # Swap each flop, keeping its name and its D, CLK and QN nets
  # SI is tied to D until the chains are stitched after global placement, so
  # the flop loads D in either mode and the enable net carries only SE.
  foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    if {[dict get $nets D] ne "NULL"} {
      [$scan_flop findITerm SI] connect [dict get $nets D]
    }
  }

  # Check that no plain flop is left
  foreach inst [$block getInsts] {
    if {[scan::is_flop [$inst getMaster]] && [[$inst getMaster] getName] ne $scan_master} {
      error "scan: [$inst getName] is still a [[$inst getMaster] getName]"
    }
  }
  puts "scan: [llength $flops] flops replaced by $scan_master"
}

# Walk a net back to its port through buffers and clock gates
proc ::scan::source_port {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return unclocked
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unknown
}

proc ::scan::is_synchronizer {name} {
  variable synchronizers
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc ::scan::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order the flops of one domain by a nearest-neighbour walk from west to east.
# Returns a list of units, each a list of flops that stay together.
proc ::scan::walk {flops} {
  variable window
  set dbu [[scan::block] getDbUnitsPerMicron]
  set reach [expr {round($window * $dbu)}]

  # group the stages of each synchronizer, in name order
  set groups {}
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[scan::is_synchronizer $name]} {
      dict lappend groups [regsub {\.[^.]*$} $name ""] $inst
    } else {
      lappend units [list $inst]
    }
  }
  dict for {prefix members} $groups {
    lappend units [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
  }

  # sort the units by x, each placed where its first flop is
  set sorted {}
  foreach unit $units {
    lassign [scan::centre [lindex $unit 0]] x y
    lappend sorted [list $x $y $unit]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set count [llength $sorted]

  # walk to the nearest unit within the window
  set order {}
  set visited {}
  set open {}
  set low 0
  set next 0
  lassign [lindex $sorted 0] here_x here_y
  while {[llength $order] < $count} {
    while {[dict exists $visited $low]} {
      incr low
    }
    set limit [expr {[lindex $sorted $low 0] + $reach}]
    while {$next < $count && [lindex $sorted $next 0] <= $limit} {
      dict set open $next [lrange [lindex $sorted $next] 0 1]
      incr next
    }
    set best ""
    set best_distance 0
    dict for {index point} $open {
      lassign $point x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    dict unset open $best
    dict set visited $best 1
    lassign [lindex $sorted $best] here_x here_y unit
    lappend order $unit
  }
  return $order
}

# Cut an ordered list of units into chains of nearly equal length
proc ::scan::split_units {units chains} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set pieces {}
  set piece {}
  set length 0
  set chain 1
  foreach unit $units {
    lappend piece $unit
    incr length [llength $unit]
    if {$chain < $chains && $length >= round(double($chain) * $total / $chains)} {
      lappend pieces $piece
      set piece {}
      incr chain
    }
  }
  lappend pieces $piece
  return $pieces
}

# Connect one chain from its scan_in port to its scan_out port
proc ::scan::connect_chain {index units} {
  set block [scan::block]

  # Move the last plain flop to the end of the chain
  for {set position [expr {[llength $units] - 1}]} {$position >= 0} {incr position -1} {
    if {![scan::is_synchronizer [[lindex $units $position 0] getName]]} {
      set units [concat [lreplace $units $position $position] [list [lindex $units $position]]]
      break
    }
  }
  set flops [concat {*}$units]

  # Start at the scan input
  set input [$block findBTerm "scan_in\[$index\]"]
  if {$input eq "NULL" || $input eq ""} {
    error "scan: no port scan_in\[$index\]"
  }
  set net [$input getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }

  # Link each flop's SI to the previous QN
  set wire 0
  set previous ""
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    if {$previous ne ""} {
      lassign [scan::centre $previous] x0 y0
      lassign [scan::centre $flop] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    set previous $flop
  }

  # Drive the scan output through the buffer that synthesis put on its tie
  set output [$block findBTerm "scan_out\[$index\]"]
  set port_net [$output getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net

  # Remove the tie cell that no longer drives anything
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$index\] was tied through [$tie getName]"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set dbu [$block getDbUnitsPerMicron]
  puts [format "scan: chain %d has %d flops, %s to %s, %.0f um between neighbours" $index [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName] [expr {double($wire) / $dbu}]]
  return [llength $flops]
}

# Stitch the chains of each clock domain by location, after global placement
proc ::scan::stitch_chains {} {
  variable chains
  variable scan_master
  set block [scan::block]

  # Sort the scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    dict lappend domains [scan::source_port [[$inst findITerm CLK] getNet]] $inst
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
      error "scan: [llength [dict get $domains $clock]] flops clocked from $clock, which has no chain"
    }
  }

  # Walk each domain and cut it into its chains
  set lengths {}
  dict for {clock ports} $chains {
    if {![dict exists $domains $clock]} {
      error "scan: no flop is clocked from $clock"
    }
    set flops [dict get $domains $clock]
    puts "scan: ordering [llength $flops] flops on $clock"
    set pieces [scan::split_units [scan::walk $flops] [llength $ports]]
    foreach index $ports piece $pieces {
      lappend lengths [scan::connect_chain $index $piece]
    }
  }
  puts "scan: [llength $lengths] chains stitched, lengths [join $lengths {, }]"
}
