# Last detailed routing pass, with the clock trunk released

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_trunk.tcl
set output $build/eco
set reports $output/reports
file mkdir $reports

# Read the repaired block
# While the trunk was held as special wiring, the router judged the logic's
# wires against it by the rules for fixed shapes only, and left corner,
# end-of-line and spacing misses beside it. Here every net is a routed net of
# its own again, so the router sees those misses and repairs them.
read_timing_views
read_db $::env(FINAL_ROUTE_INPUT)
set ::clock_tree_built 1
read_sdc $repository/constraints/func.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(RULES_FILE)
rules::pad_cells
rules::clock_layers
set block [ord::get_db_block]
set trunk [trunk::nets $block {core_clk mgmt_clk}]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
puts "final route: before, [llength [trunk::stray_nets $block $trunk M6 $rules::pin_access_um]] trunk nets below M6 beyond pin access"

# Repair the misses with every wire kept where it is clean
# The router keeps each net's wires and searches and repairs only round the
# misses that it finds. Fillers are taken out meanwhile, as in the ECO.
remove_fillers
trunk::clear_access_points $block
detailed_route -output_drc $reports/final_route_drc.rpt -drc_report_iter_step 5 -verbose 1
filler_placement $fillers
check_placement -verbose
global_connect
check_antennas -report_file $reports/antenna_final.txt
puts "final route: after, [llength [trunk::stray_nets $block $trunk M6 $rules::pin_access_um]] trunk nets below M6 beyond pin access"

write_db $::env(FINAL_ROUTE_OUTPUT)
write_def [file rootname $::env(FINAL_ROUTE_OUTPUT)].def
puts "Final routed design written to $::env(FINAL_ROUTE_OUTPUT)"
