# Timing repair on the routed block

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/scan_enable.tcl
set output $build/eco
set reports $output/reports
file mkdir $reports

# Read the routed design, or the last round
# The router keeps its view of the design within a session and would not see
# a second round's changes, so each round runs in a session of its own.
set round $::env(ECO_ROUND)
read_timing_views
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $repository/constraints/func.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(RULES_FILE)
rules::pad_cells
rules::clock_layers
set block [ord::get_db_block]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Time the block on the extracted wires
# The repair sees the reserved tracks filled, as the chip's router may leave
# them. Returns the number of slew and capacitance misses and the worst
# setup and hold slack.
proc timing_summary {label} {
    # Fanout is not counted: the constraints set no fanout limit, and the
    # count stopped the session with signal 11 in sta::CheckFanouts.
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set setup [sta::worst_slack -max -corner slow]
    set total [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    puts [format "%s, reserved tracks filled: slow corner setup WNS %.1f ps, TNS %.1f ps, fast corner hold WNS %.1f ps, %d slew or capacitance misses" \
        $label $setup $total $hold $electrical]
    return [list $electrical $setup $hold]
}

# Record each cell's master and place, and each net's pins
proc snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Record each routed net's guides
proc guide_snapshot {block} {
    set guides {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
            continue
        }
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set guides [$net getName] [lsort $boxes]
    }
    return $guides
}

# Split the nets whose long wire keeps a pin over the slew limit
# With the wires read from the extraction, repair_design finds no buffer for
# a net whose slew comes from its wire rather than its driver, such as a
# buffer that reaches registers over 100 um away. Each net with a pin within
# margin ps of the kit's 320 ps limit gets one buffer halfway between its
# driver and the centroid of its loads beyond half the farthest load's
# distance, which then drives those loads, so each half carries about half
# of the wire. Clock nets are left alone.
proc split_long_nets {block margin} {
    global reports
    set_max_transition [expr {320 - $margin}] [current_design]
    set file $reports/long_nets.rpt
    report_check_types -max_slew -violators > $file
    set_max_transition 320 [current_design]
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $channel
    set done {}
    set count 0
    foreach name $pins {
        set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [dict exists $done [$net getName]]
            || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            continue
        }
        dict set done [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            continue
        }
        set box [$driver getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
        set loads {}
        set reach 0
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set load_iterm [sta::sta_to_db_pin $load]
            if {$load_iterm eq "NULL" || $load_iterm eq ""} {
                continue
            }
            set box [$load_iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            lappend loads [list $load $x $y $distance]
            set reach [expr {max($reach, $distance)}]
        }
        set far [lmap load $loads {expr {[lindex $load 3] > $reach / 2 ? $load : [continue]}}]
        if {[llength $far] == 0} {
            continue
        }
        set cx 0
        set cy 0
        foreach load $far {
            incr cx [lindex $load 1]
            incr cy [lindex $load 2]
        }
        set cx [expr {$cx / [llength $far]}]
        set cy [expr {$cy / [llength $far]}]
        set load_pins [lmap load $far {lindex $load 0}]
        set buffer_name long_net_buffer_$count
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $load_pins \
            -buffer_name $buffer_name -net_name long_net_$count
        # insert_buffer may add a number to the names, so the buffer is found
        # as the new driver of the first far load
        set inst [[[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getFirstOutput] getInst]
        $inst setLocation [expr {($x0 + $cx) / 2}] [expr {($y0 + $cy) / 2}]
        $inst setPlacementStatus PLACED
        set dbu [$block getDbUnitsPerMicron]
        puts [format "ECO: %s split at (%.1f, %.1f) um, %d of %d loads behind %s, farthest load %.1f um away" \
            [$net getName] [expr {($x0 + $cx) / 2.0 / $dbu}] [expr {($y0 + $cy) / 2.0 / $dbu}] \
            [llength $far] [llength $loads] [$inst getName] [expr {double($reach) / $dbu}]]
        incr count
    }
    puts "ECO: $count long nets split for slew"
}

# Repair, unless this session only routes a round again
# A round whose router stopped on a pin without access point is routed again
# from the database saved just before, with the wires of that pin's net
# cleared as well.
if {![info exists ::env(ECO_CLEAR_PINS)] || [string trim $::env(ECO_CLEAR_PINS)] eq ""} {
    # Repair until the extracted wires show no miss
    # A round repairs with a margin, lets only new and resized cells move, and
    # routes again only the nets whose pins changed or moved. Every other wire
    # stays as routed, so the repair is judged on the wires that will be built.
    # Read the wires extracted from the same database in a session before
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    lassign [timing_summary "Before round $round"] electrical setup hold

    # The fourth round repairs slew and capacitance alone
    # Routing the third round can leave a pin over the slew limit on the
    # filled tracks, which no later stage could mend without new wires. A setup
    # or hold repair in the last round could leave new misses with no round
    # after it, so this round only buffers and sizes for slew and
    # capacitance, and the threshold swap stage judges setup and hold.
    set electrical_only [expr {$round >= 4}]
    if {$electrical == 0 && ($electrical_only || ($setup >= 0 && $hold >= 0))} {
        puts "ECO round $round: no repair needed"
        exit
    }
    lassign [snapshot $block] cells_before nets_before
    set guides_before [guide_snapshot $block]

    # Repair slew, capacitance and fanout, then setup and hold
    remove_fillers
    global_route -start_incremental
    # Give the management domain's scan enable pins their own branch at the
    # port, and the rest of the scan enable tree fewer and stronger levels;
    # no repair move undoes the tree's detour or its weak levels (see
    # scan_enable.tcl)
    if {$electrical_only} {
        repair_design -slew_margin 10 -cap_margin 10
        split_long_nets $block 10
    } else {
        scan_enable::split $block scan_enable mgmt_clk
        scan_enable::strengthen $block scan_enable 20 40
        repair_design -slew_margin 10 -cap_margin 10
        repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
        repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -max_utilization 70
    }

    # Legalize with every unchanged cell locked
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental -resistance_aware

    # Clear the wires of every net whose pins or guides changed
    # The incremental global route clears the wires of the nets it was told of,
    # but also gives new guides to neighbours whose wires it keeps, and the
    # router then finds pins that those wires no longer reach.
    lassign [snapshot $block] cells_after nets_after
    set guides_after [guide_snapshot $block]
    set moved {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set moved $name 1
        }
    }
    # Count the cells beside a new, resized or moved cell as moved too
    # Their pins' access points change with the new neighbour, and a kept wire
    # onto such a pin stopped the router with DRT-1231 (a pin without access
    # point). Cells are found through bins of 5 um.
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {5 * $dbu}]
    set halo [expr {2 * $dbu}]
    set bins {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            dict lappend bins "$x [expr {[$box yMin] / $bin}]" $inst
        }
    }
    set neighbours {}
    foreach name [dict keys $moved] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set top [expr {[$box yMax] + $halo}]
        for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
            for {set y [expr {$bottom / $bin - 1}]} {$y <= $top / $bin} {incr y} {
                if {![dict exists $bins "$x $y"]} {
                    continue
                }
                foreach other [dict get $bins "$x $y"] {
                    if {[[$other getMaster] isBlock]} {
                        continue
                    }
                    set other_box [$other getBBox]
                    if {[$other_box xMax] >= $left && [$other_box xMin] <= $right
                        && [$other_box yMax] >= $bottom && [$other_box yMin] <= $top} {
                        dict set neighbours [$other getName] 1
                    }
                }
            }
        }
    }
    foreach name [dict keys $neighbours] {
        dict set moved $name 1
    }

    set trunk [trunk::nets $block {core_clk mgmt_clk}]
    set held {}
    foreach net $trunk {
        dict set held $net 1
    }
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $held $net] || [$net getWire] eq "NULL" || [$net getWire] eq ""} {
            continue
        }
        set changed [expr {![dict exists $nets_before [$net getName]]
            || [dict get $nets_before [$net getName]] ne [dict get $nets_after [$net getName]]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
        if {![dict exists $guides_before [$net getName]] || ![dict exists $guides_after [$net getName]]
            || [dict get $guides_before [$net getName]] ne [dict get $guides_after [$net getName]]} {
            set changed 1
        }
        if {$changed} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "ECO round $round: [dict size $moved] cells new, resized, moved or beside them, [expr {[dict size $guides_before] - [dict size $guides_after]}] wires cleared by the global route, $cleared more cleared"

    # Save the cleared block for a second routing session
    write_db $output/round${round}_cleared.odb
} else {
    set trunk [trunk::nets $block {core_clk mgmt_clk}]
    foreach name [split [string trim $::env(ECO_CLEAR_PINS)]] {
        if {$name eq ""} {
            continue
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "ECO round $round: no pin $name"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO round $round: wires of [$net getName] cleared for $name"
    }
    write_db $output/round${round}_cleared.odb
}

# Route the cleared nets around the clock trunk held as special wiring
trunk::hold $block $trunk
set keep_out [trunk::keep_out $block]
trunk::clear_access_points $block
detailed_route -output_drc $reports/route_drc_$round.rpt -drc_report_iter_step 5 -verbose 1
trunk::unblock $keep_out
trunk::release
filler_placement $fillers
check_placement -verbose
global_connect

# Save the round for the next extraction
write_db $output/round$round.odb
write_def $output/round$round.def
puts "ECO round $round written to $output/round$round.odb"
report_design_area
