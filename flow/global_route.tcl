# Global routing

source [file dirname [info script]]/setup.tcl
set output $build/route
set reports $output/reports
file mkdir $reports

# Read the clocked design
read_timing_views
read_db $build/clock/clock.odb
set ::clock_tree_built 1
read_sdc $repository/constraints/func.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Load the manufacturability rules
if {![file exists $::env(RULES_FILE)]} {
    error "route: $::env(RULES_FILE) is missing, so the trunk layers, reserved tracks and cell padding can't be applied"
}
source $::env(RULES_FILE)
rules::pad_cells
rules::clock_layers

# Confirm the reserved-track blockages
# They come from the floorplan, so any added here means the database lost some.
rules::block_reserved_tracks
set blockages 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
        incr blockages
    }
}
if {$blockages == 0} {
    error "route: no reserved-track blockage on M6 or M7"
}
puts "Reserved-track blockages on M6 and M7: $blockages"

# Route globally
# Derate the signal layers by a tenth only. At a quarter, the routes across the
# central macro pair still overflowed after 30 rounds of rip-up.
set_global_routing_layer_adjustment $signal_layers 0.10
# Assign layers by resistance as well. Left to itself the router keeps long
# nets and clock leaves on M2 and M3, which gave -232 ps where the placement
# estimate showed -10 ps, and spread the register clocks over 197 ps.
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose \
    -resistance_aware

# Repair on global-route parasitics
# Slew and capacitance keep a tenth in hand for the detours that detailed
# routing adds.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
# Setup keeps 50 ps in hand, since detailed routing cost the routed block
# about 60 ps against this estimate and the filled reserved tracks up to 70 ps
# more, and the ECO after routing moves only the cells it changes.
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -max_utilization 70

# Legalize the repairs and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt -resistance_aware
check_placement -verbose

# Check antennas
# The kit's LEF carries no antenna rules and no diode cell, so this finds
# nothing to repair unless the technology changes.
check_antennas -report_file $reports/antenna_global.txt

# Report timing at global route
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/global_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/global_hold.txt
puts "Global route, slow corner setup: WNS [format %.1f [sta::worst_slack -max -corner slow]] ps, TNS [format %.1f [sta::total_negative_slack -max -corner slow]] ps"
puts "Global route, fast corner hold: WNS [format %.1f [sta::worst_slack -min -corner fast]] ps, TNS [format %.1f [sta::total_negative_slack -min -corner fast]] ps"
write_db $output/global_route.odb
puts "Global route written to $output/global_route.odb"

