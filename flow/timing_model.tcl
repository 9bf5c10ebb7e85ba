# Block timing model

source [file dirname [info script]]/setup.tcl
set corner $::env(HANDOFF_CORNER)
set routed_db $::env(HANDOFF_DB)
set output $::env(HANDOFF_WORK)
set parasitics [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "spef"}]
file mkdir $output

# Read this corner alone
# With several corners loaded the model takes the worst arc over all of them,
# so a fast view would carry the slow clock-to-output and hide hold misses.
source $platform/liberty_suppressions.tcl
foreach file [corner_views $corner] {
    read_liberty $file
}
read_liberty $sram_liberty
read_db $routed_db

# Read the constraints without input drivers
# Skip set_driving_cell while the SDC is read. A driver on the clock port adds
# its own delay, over 30 ps at the slow corner, to every arc of the model, and
# the data inputs take their slew from the model's tables anyway.
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
    puts "Timing model: skipped a driving cell on [llength [lindex $args end]] ports"
}
read_sdc $repository/constraints/func.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

# Take the loads off the outputs before the wires are annotated
# A load that is on the ports when the parasitics are read stays in the delays
# that the model is built from, and the model's load tables then add the
# chip's load on top of it, 12 to 15 ps too late at the slow corner.
set_load 0 [all_outputs]

# Confirm that no driver reached the design
set written_sdc $output/${design}_${corner}_[expr {[info exists ::env(HANDOFF_TRACKS)] ? $::env(HANDOFF_TRACKS) : "empty"}]_model.sdc
write_sdc -no_timestamp $written_sdc
set sdc_channel [open $written_sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {[string match *set_driving_cell* $sdc_text]} {
    error "timing model: a set_driving_cell remains in $written_sdc"
}

# Annotate the wires
# A database without detailed routing has nothing to extract, so trial runs
# estimate from the global route instead.
if {$parasitics eq "global_route"} {
    set_parasitics
    estimate_parasitics -global_routing
} elseif {$parasitics eq "spef"} {
    read_spef $::env(HANDOFF_SPEF)
} else {
    error "timing model: HANDOFF_PARASITICS is $parasitics, expected spef or global_route"
}
report_parasitic_annotation

# Report the block at this corner
puts "Timing model, $corner corner: setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Write the model
set model_name ${design}_${corner}[expr {[info exists ::env(HANDOFF_TRACKS)] && $::env(HANDOFF_TRACKS) eq "filled" ? "_filled" : ""}]
set model_file $output/$model_name.lib
write_timing_model -library_name $model_name -cell_name $design $model_file
puts "Timing model written to $model_file"
