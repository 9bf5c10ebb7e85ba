# Parasitics of the repaired block

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reserved_fill.tcl
set output $build/eco

# Extract with the reserved tracks empty
read_db $output/final.odb
source $::env(RULES_FILE)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/final.spef
puts "Parasitics written to $output/final.spef"

# Extract again with the reserved tracks filled
set fill [fill::add $block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
fill::remove $fill
write_spef $output/final_filled.spef
puts "Parasitics with the reserved tracks filled written to $output/final_filled.spef"
