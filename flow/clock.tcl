# Clock tree

source [file dirname [info script]]/setup.tcl
set output $build/clock
file mkdir $output

# Read the placed design
read_timing_views
read_db $build/place/place.odb
read_sdc $repository/constraints/func.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Load the manufacturability rules
if {![file exists $::env(RULES_FILE)]} {
    error "clock: $::env(RULES_FILE) is missing, so the trunk layers and cell padding can't be applied"
}
source $::env(RULES_FILE)
rules::pad_cells
rules::clock_layers

# Split large clock gates
# Each gate that clocks more than split_limit registers, or registers spread
# over more than split_span, is copied once for each group of nearby
# registers. Every copy then drives one short branch, and the copies are the
# next size up, since a single-strength gate into the branch's first buffer
# costs about 8 ps.
set split_limit 24
set split_span [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]

# Halve a list of clock pins along its longer side until each part fits
proc split_sinks {pins limit span} {
    set points {}
    foreach pin $pins {
        set box [[$pin getInst] getBBox]
        lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || ([llength $pins] <= $limit && max($width, $height) <= $span)} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    # split so that both parts hold whole multiples of the limit where possible
    set groups [expr {max(2, int(ceil(double([llength $pins]) / $limit)))}]
    set first [expr {int(ceil($groups / 2.0)) * [llength $pins] / $groups}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
        [split_sinks [lrange $sorted $first end] $limit $span]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set added 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    $gate swapMaster $gate_master
    set groups [split_sinks $sinks $split_limit $split_span]
    if {[llength $groups] == 1} {
        continue
    }
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name "[$gate getName]_split$index"
        set copy [odb::dbInst_create $block $gate_master $name]
        set net [odb::dbNet_create $block "[$gated getName]_split$index"]
        $net setSigType CLOCK
        foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm $pin] connect [$iterm getNet]
            }
        }
        [$copy findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr added
    }
    # move the original gate to its own group
    set x 0
    set y 0
    foreach iterm [lindex $groups 0] {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $gate setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
}
puts "Split [llength $gates] clock gates into [expr {[llength $gates] + $added}]"
global_connect
detailed_placement

# Take the SRAM clock pins off the clock net
# The tree builder would put the macros on a tree of their own and clock them
# well before the registers, so they join the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}
puts "Disconnected [llength $sram_clock_pins] SRAM clock pins"

# Build the trees
# The gates are ordinary sinks of the core tree. Left to balance them as
# macros, the tree builder clusters them four at a time across 170 um and
# pads the register branches with delay chains. The gated branches are evened
# out below instead.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Build without non-default rules, with which repair_timing after the tree can
# stop on ODB-0445. Build without dummy loads too, since a load cell on a leaf
# net makes that net part of the trunk, which must stay on M6 and M7.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable -no_insertion_delay -apply_ndr none -dont_use_dummy_load

# Swap the clock gates and upper tree buffers to SLVT
# Every clock gate, and every buffer that drives another clock buffer or
# gate, becomes SLVT, and the last-level buffers stay LVT. With the trunk on the
# middle tracks an LVT tree came out at about 359 ps of insertion against the
# 350 ps limit, and the levels above the leaves carry most of that delay.
# The leaves stay LVT so that the threshold swap stage can still speed up
# the clock of a late register group.
set upper_buffers 0
set upper_gates 0
set pending [lmap port {core_clk mgmt_clk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set upper 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        set upper 1
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICG.*)_ASAP7_75t_L$} $master -> base]} {
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            incr upper_gates
        }
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend pending [$term getNet]
            }
        }
    }
    set driver [$net getFirstOutput]
    if {$upper && $driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^(BUF.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            incr upper_buffers
        }
    }
}
puts "Swapped $upper_gates clock gates and $upper_buffers upper clock tree buffers to SLVT"

# Collect the buffers of the ungated core_clk tree
proc ungated_buffers {block port} {
    set buffers {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $buffers
}

# Even out the leaf groups
# A gated register sits behind its gate and one more buffer, so it is clocked
# about 80 ps after a register on a leaf of the core tree. Each group of
# registers that share a clock net and arrive more than balance_window before
# the latest group gets one more buffer ahead of it, round by round. A buffer
# adds about 45 ps, so no group overtakes the latest.
set balance_window 60.0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_count 0
proc register_groups {clock} {
    set groups {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set net [get_nets -of_objects $pin]
        dict lappend groups [get_full_name $net] $pin
    }
    return $groups
}
proc balance_leaf_groups {} {
    global balance_window balance_buffer balance_count
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        dict for {net pins} [register_groups core_clk] {
            set total 0.0
            foreach pin $pins {
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
            }
            dict set arrivals $net [expr {$total / [llength $pins]}]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        set early {}
        dict for {net arrival} $arrivals {
            if {$arrival < $latest - $balance_window} {
                lappend early $net
            }
        }
        puts [format "Balance round %d: %d leaf groups from %.1f to %.1f ps, %d early" \
            $round [dict size $arrivals] $earliest $latest [llength $early]]
        if {[llength $early] == 0} {
            break
        }
        set groups [register_groups core_clk]
        foreach net $early {
            insert_buffer -buffer_cell $balance_buffer -load_pins [dict get $groups $net] \
                -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
            incr balance_count
        }
    }
}
balance_leaf_groups
puts "Balance buffers: $balance_count"
detailed_placement

# Split the spread buffers above the sinks
# Each buffer that feeds no other clock buffer, only registers, SRAMs and
# clock gates, and whose sinks spread over more than leaf_span, or lie on
# both sides of an SRAM, gets a copy for every group of nearby sinks, and
# each copy is placed among its group. A group is cut at the SRAM between its
# sinks, else at the widest gap along its longer side. The copies share the
# buffer's input and load the parent net, so the groups are balanced again.
# The tree builder's -sink_clustering_max_diameter does not help here. At 20
# or 30 um it made 46 to 126 clusters of the core tree's sinks, against 262
# when left to choose, and its leaves grew wider.
set leaf_span 20.0
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Collect the buffers that drive no other clock buffer
# A buffer that drives clock gates is above the last buffer level, since each
# gate feeds a buffer of its own, so its net is trunk; the others are the
# last-level buffers. Both are split alike.
proc sink_buffers {block ports} {
    set buffers {}
    set seen {}
    set pending [lmap port $ports {[$block findBTerm $port] getNet}]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set leaf 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} $master]} {
                continue
            }
            if {![string match ICG* $master]} {
                set leaf 0
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$leaf && $driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            lappend buffers [$driver getInst]
        }
    }
    return $buffers
}

# Divide a list of {pin x y} into groups that fit the span and clear the SRAMs
proc leaf_groups {points span macros} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set width [expr {$x_high - $x_low}]
    set height [expr {$y_high - $y_low}]
    set between ""
    set over 0
    set inset [expr {round($rules::pin_access_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach macro $macros {
        lassign $macro left bottom right top
        if {$x_low < $left && $x_high > $right} {
            set between $left
        } elseif {$x_low < $right - $inset && $x_high > $left + $inset
                  && $y_low < $top - $inset && $y_high > $bottom + $inset} {
            set over 1
        }
    }
    if {($width == 0 && $height == 0) || ($between eq "" && !$over && max($width, $height) <= $span)} {
        return [list [lmap point $points {lindex $point 0}]]
    }
    if {$between ne ""} {
        set axis 1
        set cut $between
    } else {
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -integer -index $axis $points]
        set gap -1
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set low [lindex $sorted $index-1 $axis]
            set high [lindex $sorted $index $axis]
            if {$high - $low > $gap} {
                set gap [expr {$high - $low}]
                set cut $high
            }
        }
    }
    set first {}
    set second {}
    foreach point $points {
        if {[lindex $point $axis] < $cut} {
            lappend first $point
        } else {
            lappend second $point
        }
    }
    return [concat [leaf_groups $first $span $macros] [leaf_groups $second $span $macros]]
}

set split_buffers 0
set split_gate_buffers 0
set moved_buffers 0
set leaf_copies 0
foreach buffer [sink_buffers $block {core_clk mgmt_clk}] {
    set net [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set feeds_gate 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set feeds_gate 1
        }
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set groups [leaf_groups $points [expr {round($leaf_span * $dbu)}] $macros]

    # move a buffer that sits away from its only group
    if {[llength $groups] == 1} {
        set box [$buffer getBBox]
        lappend points [list $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[llength [leaf_groups $points [expr {round($leaf_span * $dbu)}] $macros]] == 1} {
            continue
        }
        incr moved_buffers
    } else {
        incr split_buffers
        incr split_gate_buffers $feeds_gate
    }
    set master [$buffer getMaster]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set inst $buffer
        } else {
            set inst [odb::dbInst_create $block $master "[$buffer getName]_part$index"]
            set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
            $part_net setSigType CLOCK
            foreach iterm [$buffer getITerms] {
                set pin [$inst findITerm [[$iterm getMTerm] getName]]
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    $pin connect [$iterm getNet]
                } elseif {[$iterm isOutputSignal]} {
                    $pin connect $part_net
                }
            }
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $part_net
            }
            incr leaf_copies
        }

        # centre the buffer on its group
        set x 0
        set y 0
        foreach iterm $group {
            set box [$iterm getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $inst setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
            [expr {$y / [llength $group] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr index
    }
}
puts "Split $split_buffers buffers wider than $leaf_span um or across an SRAM, adding $leaf_copies copies:\
    [expr {$split_buffers - $split_gate_buffers}] last-level buffers and $split_gate_buffers buffers into clock gates"
puts "Moved $moved_buffers buffers beside their sinks"
global_connect
detailed_placement

# Check the leaf groups again
balance_leaf_groups
puts "Balance buffers after the split: $balance_count"
detailed_placement

# Find the mean register clock arrival
estimate_parasitics -placement
set total 0.0
set registers [all_registers -clock core_clk -edge_triggered -clock_pins]
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean_arrival [expr {$total / [llength $registers]}]

# Give each SRAM a copy of a nearby tree buffer
# The copy shares that buffer's input, so it arrives when the buffer does. The
# buffer is chosen to clock the SRAM about 40 ps ahead of the mean register,
# which splits the slack between the address stage and the read stage and
# helps the SRAM's 50 ps hold. Each micron away counts as a picosecond.
set target [expr {$mean_arrival - 40.0}]
set candidates {}
foreach inst [ungated_buffers $block core_clk] {
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend candidates [list $inst $arrival {*}[$inst getLocation]]
}
set index 0
foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 0
    foreach candidate $candidates {
        lassign $candidate inst arrival x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set cost [expr {abs($arrival - $target) + $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    lassign $best original arrival
    set buffer [odb::dbInst_create $block [$original getMaster] sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    foreach iterm [$original getITerms] {
        if {[$iterm isInputSignal]} {
            [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            [$buffer findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    $pin connect $net

    # place the copy just outside the macro's pin edge
    set macro [[$pin getInst] getBBox]
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
        set x [expr {[$macro xMin] - 2 * $dbu}]
    } else {
        set x [expr {[$macro xMax] + $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clk from %s, a copy of %s at %.1f ps, mean register arrival %.1f ps" \
        [[$pin getInst] getName] [$buffer getName] [$original getName] $arrival $mean_arrival]
    incr index
}
global_connect
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again with the tree built
# Port budgets now count from the mean register clock arrival, which only
# exists once the tree does.
set ::clock_tree_built 1
read_sdc $repository/constraints/func.sdc
estimate_parasitics -placement

# Report the tree before repair
set reports $output/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/skew_before_repair.txt
report_clock_latency -digits 1 > $reports/latency_before_repair.txt
puts "Slow corner setup with the tree: WNS [format %.1f [sta::worst_slack -max -corner slow]] ps"
puts "Fast corner hold with the tree: WNS [format %.1f [sta::worst_slack -min -corner fast]] ps"

# Buffer the enables that the split gates share
repair_design

# Repair setup, then hold
# The hold margin covers the gap between placement estimates and extracted
# wires, most of all on the SRAM inputs with their 50 ps hold.
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 15 -max_buffer_percent 25 -max_utilization 70

# Legalize with the padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at both corners
report_clock_skew -digits 1 > $reports/skew.txt
report_clock_latency -digits 1 > $reports/latency.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/hold.txt
puts "Slow corner setup: WNS [format %.1f [sta::worst_slack -max -corner slow]] ps, TNS [format %.1f [sta::total_negative_slack -max -corner slow]] ps"
puts "Fast corner hold: WNS [format %.1f [sta::worst_slack -min -corner fast]] ps, TNS [format %.1f [sta::total_negative_slack -min -corner fast]] ps"
report_design_area
puts "Cells after repair: [llength [get_cells *]]"

# Save
write_db $output/clock.odb
puts "Clock tree written to $output/clock.odb"
