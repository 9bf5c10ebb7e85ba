# SRAM clock offsets

source [file dirname [info script]]/../flow/setup.tcl
set routed_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/eco/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/eco/final.spef"}]

# Read the routed block on extracted wires
read_timing_views
read_db $routed_db
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $repository/constraints/func.sdc

# Find the mean register clock arrival
set registers [all_registers -clock core_clk -edge_triggered -clock_pins]
set total 0.0
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $registers]}]
puts [format "Mean register clock arrival at the slow corner: %.1f ps over %d registers" $mean [llength $registers]]

# Report each SRAM against the mean
# Address-side slack covers the paths into the macro, read-side slack the
# paths from its clock, and hold the fast corner at its inputs.
puts [format "%-34s %8s %8s %10s %10s %9s" SRAM "arrival" "offset" "into" "out of" "hold"]
set offsets {}
foreach inst [get_cells -filter "ref_name == $sram_master"] {
    set name [get_full_name $inst]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set into [get_property [lindex [find_timing_paths -to [get_pins $name/*] -path_delay max -corner slow] 0] slack]
    set out_of [get_property [lindex [find_timing_paths -from [get_pins $name/clk] -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to [get_pins $name/*] -path_delay min -corner fast] 0] slack]
    lappend offsets [expr {$arrival - $mean}]
    puts [format "%-34s %8.1f %8.1f %10.1f %10.1f %9.1f" $name $arrival [expr {$arrival - $mean}] $into $out_of $hold]
}
puts [format "SRAM clock offsets from %.1f to %.1f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
