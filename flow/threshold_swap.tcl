# Threshold swap on the routed block
#
# The last repair round routes what it changed, and the router's new wires
# can leave a few pins over the slew limit or a few setup paths short, which
# only a new round of routing could mend by resizing. A cell of the kit's
# SLVT flavour has the same footprint and pins as its RVT or LVT twin, so
# swapping a cell to it changes no wire: the swap is judged on the extracted
# wires of the block as routed, and nothing is routed again.
#
# SWAP_STEP pick: at the slow corner in the functional mode, on the wires
# extracted with the reserved tracks empty or filled, swap the driver of
# each pin within SWAP_SLEW_MARGIN of the slew limit, and each cell on the
# worst path to each endpoint within SWAP_SETUP_MARGIN of setup, until no
# such pin or path is left or no cell can be swapped. Writes the swaps to
# SWAP_LIST and the database to SWAP_OUTPUT.
#
# Then, with SWAP_LATE_WINDOW set, the pick swaps the clock driver of every
# register whose clock arrives more than that window after the mean arrival
# at the core clock's registers, since the port budgets count from that mean
# and the registers on port paths must stand within 5% of the period of it.
#
# SWAP_STEP check: at the fast corner in mode SWAP_MODE, swap back every swapped cell that lies on a hold path with
# less than SWAP_HOLD_MARGIN of slack, rewrite SWAP_LIST and SWAP_OUTPUT.
#
# Each session reads one corner, one mode and one extraction, SWAP_SPEF
# named SWAP_TAG, as sign-off times them: the port budgets count from the
# clock arrival of what is loaded when the constraints are read.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corner_liberty.tcl

set step $::env(SWAP_STEP)
set list_file $::env(SWAP_LIST)
set tag $::env(SWAP_TAG)
if {$step eq "pick"} {
    set corner slow
    set mode func
} elseif {$step eq "check"} {
    set corner fast
    set mode $::env(SWAP_MODE)
} else {
    error "threshold swap: unknown step $step, expected pick or check"
}
read_corner_liberty $corner $build/eco/swap_liberty/${step}_$mode
read_db $::env(SWAP_INPUT)
read_spef $::env(SWAP_SPEF)
set ::clock_tree_built 1
read_sdc $repository/constraints/$mode.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# Return the SLVT twin of a master, or an empty string where there is none
# or it differs in size
proc faster_master {master} {
    global db
    set name [$master getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
        return ""
    }
    set other [$db findMaster $twin]
    if {$other eq "NULL" || $other eq ""
        || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    return $other
}

# Return 1 for a cell that drives a clock net: a clock buffer, inverter or gate
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && $net ne "" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Return 1 for a cell that may be swapped: no macro, and a cell that drives a
# clock net only when asked for (clock 1). A register may be swapped, since
# its clock pin only loads the tree. A clock driver is swapped only as the
# end of a gating check whose data path has no cell left to swap, or as the
# last driver of a late register; that moves the clock of its registers,
# which the check step times for hold.
proc swappable {inst {clock 0}} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    if {[string match ICG* [$master getName]] || [drives_clock $inst]} {
        return $clock
    }
    return 1
}

# Return the registers whose clock passes through a clock driver's output,
# through clock buffers and inverters
proc gated_registers {gate} {
    set registers {}
    set nets {}
    foreach iterm [$gate getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend registers $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $registers
}

# Read the swaps of an earlier step: instance, master before, master after
set swaps {}
if {[file exists $list_file]} {
    set channel [open $list_file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        lassign $line name before after
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] getName] ne $after} {
            error "threshold swap: $name in $list_file is not a $after in $::env(SWAP_INPUT)"
        }
        dict set swaps $name [list $before $after]
    }
    close $channel
}

proc write_swaps {} {
    global swaps list_file
    set channel [open $list_file w]
    puts $channel "# Threshold swaps: instance, master before, master after (a Tcl list a line)"
    dict for {name masters} $swaps {
        puts $channel [list $name {*}$masters]
    }
    close $channel
}

# Return the instance of a pin's net driver, or an empty string for a port
proc driver_of {iterm} {
    if {[$iterm getIoType] eq "OUTPUT"} {
        return [$iterm getInst]
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            return [$other getInst]
        }
    }
    return ""
}

# Swap one instance to its SLVT twin; return 1 if it was swapped
proc swap_fast {inst reason {clock 0}} {
    global swaps
    if {$inst eq "" || ![swappable $inst $clock]} {
        return 0
    }
    set master [$inst getMaster]
    set twin [faster_master $master]
    if {$twin eq ""} {
        return 0
    }
    set name [$inst getName]
    $inst swapMaster $twin
    dict set swaps $name [list [$master getName] [$twin getName]]
    puts "Threshold swap: $name [$master getName] -> [$twin getName] ($reason)"
    return 1
}

# Return the timing pin of a full name, which may hold brackets
proc pin_named {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if {[llength $pin] != 1} {
        error "threshold swap: no single pin $name"
    }
    return $pin
}

# Return the pins that report_check_types lists as over a limit
proc limit_violators {} {
    global build
    set file $build/eco/swap_limits.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $channel
    return $pins
}

proc summary {label} {
    global corner mode tag
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "Threshold swap, %s, %s tracks %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew or capacitance misses" \
        $label $tag $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $electrical]
}

if {$step eq "pick"} {
    # Tighten the slew limit by the margin while picking; the kit's views give
    # 320 ps at the slow corner
    set slew_margin $::env(SWAP_SLEW_MARGIN)
    set setup_margin $::env(SWAP_SETUP_MARGIN)
    set_max_transition [expr {320 - $slew_margin}] [current_design]
    for {set pass 1} {$pass <= 6} {incr pass} {
        set swapped 0
        set left 0
        set gates {}
        summary "pass $pass, 320-$slew_margin ps slew limit"
        foreach pin [limit_violators] {
            incr left
            set sta_pin [pin_named $pin]
            set iterm [sta::sta_to_db_pin $sta_pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                puts "Threshold swap: $pin is a port, left as it is"
                continue
            }
            incr swapped [swap_fast [driver_of $iterm] "slew at $pin, $tag tracks"]
        }
        foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                         -slack_max $setup_margin -sort_by_slack] {
            incr left
            set endpoint [get_full_name [$end pin]]
            set on_path 0
            foreach pin [[$end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || $iterm eq "" || [$iterm getIoType] ne "OUTPUT"} {
                    continue
                }
                incr on_path [swap_fast [$iterm getInst] "setup to $endpoint, $tag tracks"]
            }
            set iterm [sta::sta_to_db_pin [$end pin]]
            if {$iterm ne "NULL" && $iterm ne ""
                && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict set gates [[$iterm getInst] getName] $endpoint
            }
            incr swapped $on_path
        }
        # Once a pass finds no cell left to swap on the data paths, swap the
        # clock gates at the ends of the gating checks still short
        if {$swapped == 0} {
            dict for {name endpoint} $gates {
                incr swapped [swap_fast [$block findInst $name] "gating check at $endpoint, $tag tracks" 1]
            }
        }
        puts "Threshold swap: pass $pass swapped $swapped cells for $left pins or endpoints"
        if {$swapped == 0} {
            break
        }
    }
    # Swap the last clock driver of each register clocked late against the
    # mean of the core clock's registers (macros left out)
    if {[info exists ::env(SWAP_LATE_WINDOW)]} {
        set window $::env(SWAP_LATE_WINDOW)
        for {set pass 1} {$pass <= 3} {incr pass} {
            set arrivals {}
            foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
                    continue
                }
                set arrival [get_property $pin arrival_max_rise]
                if {![string is double -strict $arrival]} {
                    error "threshold swap: [get_full_name $pin] has no clock arrival"
                }
                lappend arrivals [list $iterm $arrival]
            }
            set total 0.0
            set latest 0.0
            foreach item $arrivals {
                set total [expr {$total + [lindex $item 1]}]
                set latest [expr {max($latest, [lindex $item 1])}]
            }
            set mean [expr {$total / [llength $arrivals]}]
            puts [format "Threshold swap: clock pass %d, %d registers, mean arrival %.1f ps, latest %+.1f ps, window %s ps" \
                $pass [llength $arrivals] $mean [expr {$latest - $mean}] $window]
            # Walk up from the register through its clock drivers to the
            # first one that has a faster twin, at most four levels
            set drivers {}
            foreach item $arrivals {
                lassign $item iterm arrival
                if {$arrival - $mean <= $window} {
                    continue
                }
                set driver [driver_of $iterm]
                for {set level 0} {$level < 4 && $driver ne ""} {incr level} {
                    if {[faster_master [$driver getMaster]] ne ""} {
                        dict set drivers [$driver getName] [format "%s %+.1f ps" [$iterm getName] [expr {$arrival - $mean}]]
                        break
                    }
                    set clock_input ""
                    foreach input [$driver getITerms] {
                        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"
                            && [[$input getNet] getSigType] eq "CLOCK"} {
                            set clock_input $input
                        }
                    }
                    set driver [expr {$clock_input eq "" ? "" : [driver_of $clock_input]}]
                }
            }
            set swapped 0
            dict for {name late} $drivers {
                incr swapped [swap_fast [$block findInst $name] "late clock at $late, $tag tracks" 1]
            }
            if {$swapped == 0} {
                break
            }
        }
    }

    # Report at the kit's limit
    set_max_transition 320 [current_design]
    summary "after picking"
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -slack_max $setup_margin -group_path_count 20 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
} else {
    # Swap back each swapped cell on a hold path short of the margin
    set hold_margin $::env(SWAP_HOLD_MARGIN)
    set undone 0
    summary "before the hold check"
    foreach name [dict keys $swaps] {
        set inst [$block findInst $name]
        # The cell's own signal pins, and for a clock driver the outputs of
        # the registers that it clocks
        set checked {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {CLOCK POWER GROUND}} {
                lappend checked $iterm
            }
        }
        if {[drives_clock $inst]} {
            foreach register [gated_registers $inst] {
                foreach iterm [$register getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                        lappend checked $iterm
                    }
                }
            }
        }
        set slack 1e9
        foreach iterm $checked {
            # The database escapes the brackets in its names; the timer does not
            set pin [pin_named [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            set pin_slack [get_property $pin slack_min]
            if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {$slack < $hold_margin} {
            lassign [dict get $swaps $name] before after
            $inst swapMaster [$db findMaster $before]
            dict unset swaps $name
            incr undone
            puts [format "Threshold swap: %s back to %s, hold slack %.1f ps, %s tracks" $name $before $slack $tag]
        }
    }
    summary "after the hold check"
    puts "Threshold swap: $undone cells swapped back for hold in the $mode mode"
}

write_swaps
puts "Threshold swap: [dict size $swaps] cells swapped in all, listed in $list_file"
write_db $::env(SWAP_OUTPUT)
