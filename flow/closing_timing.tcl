# Closing timing report

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corner_liberty.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set output $::env(TIMING_OUTPUT)
file mkdir $output

# Read one corner and one mode alone
# The port budgets count from the mean register clock arrival of the corner
# loaded, so a session with several corners would move them.
set tag $::env(TIMING_TAG)
read_corner_liberty $corner $output/liberty/${tag}_${mode}_$corner
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $repository/constraints/$mode.sdc

# Report
set prefix $output/${tag}_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [format "%s tracks %s %s setup %.1f ps TNS %.1f ps hold %.1f ps TNS %.1f ps" $tag $mode $corner \
    $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
set channel [open ${prefix}_summary.txt w]
puts $channel $summary
close $channel
puts "Closing timing: $summary"
