# Parasitics of a routed block, with the reserved tracks empty and filled

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reserved_fill.tcl
set prefix $::env(EXTRACT_OUTPUT)

# Extract with the reserved tracks empty
# Extraction drops the router's patches from the wires, so it runs in a
# session of its own and never on a database that is written afterwards.
read_db $::env(EXTRACT_DB)
source $::env(RULES_FILE)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $prefix.spef
puts "Parasitics written to $prefix.spef"

# Extract again with the reserved tracks filled
set fill [fill::add $block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
fill::remove $fill
write_spef ${prefix}_filled.spef
puts "Parasitics with the reserved tracks filled written to ${prefix}_filled.spef"
