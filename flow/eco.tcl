# Timing repair on the routed block

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/reserved_fill.tcl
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

# Time the block on extracted wires
# The repair sees the reserved tracks filled, as the chip's router may leave
# them. The fill is taken away again before anything is routed or written.
# Returns the number of slew and capacitance misses and the worst setup and
# hold slack.
proc extract_and_report {label} {
    global platform output block
    set fill [fill::add $block]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    fill::remove $fill
    write_spef $output/filled.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $output/filled.spef
    }
    # Fanout is not counted: the constraints set no fanout limit, and the
    # count stopped the session with signal 11 in sta::CheckFanouts.
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set setup [sta::worst_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    puts [format "%s, reserved tracks filled: slow corner setup WNS %.1f ps, TNS %.1f ps, fast corner hold WNS %.1f ps, %d slew or capacitance misses" \
        $label $setup [sta::total_negative_slack -max -corner slow] $hold $electrical]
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

# Repair until the extracted wires show no miss
# A round repairs with a margin, lets only new and resized cells move, and
# routes again only the nets whose pins changed or moved. Every other wire
# stays as routed, so the repair is judged on the wires that will be built.
lassign [extract_and_report "Before round $round"] electrical setup hold
if {$electrical == 0 && $setup >= 0 && $hold >= 0} {
    puts "ECO round $round: no repair needed"
    write_db $output/round$round.odb
    write_def $output/round$round.def
    exit
}
lassign [snapshot $block] cells_before nets_before

# Repair slew, capacitance and fanout, then setup and hold
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -max_utilization 70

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

# Clear the wires of every net whose pins changed or moved
lassign [snapshot $block] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set moved $name 1
    }
}
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWire] eq ""} {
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
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO round $round: [dict size $moved] cells new, resized or moved, wires of $cleared nets cleared"

# Route the cleared nets around the held clock trunk
set trunk [trunk::nets $block {core_clk mgmt_clk}]
trunk::hold $block $trunk
trunk::clear_access_points $block
detailed_route -output_drc $reports/route_drc_$round.rpt -drc_report_iter_step 5 -verbose 1
trunk::release
filler_placement $fillers
check_placement -verbose
global_connect

# Save before extraction, which drops the router's patches
write_db $output/round$round.odb
write_def $output/round$round.def
puts "ECO round $round written to $output/round$round.odb"
extract_and_report "After round $round"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$round.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_$round.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/hold_$round.txt
report_design_area
