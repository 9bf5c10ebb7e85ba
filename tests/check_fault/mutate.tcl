# Fault case database

read_db $::env(CASE_INPUT)
source $::env(RULES_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CASE_SCRIPT)
write_db $::env(CASE_OUTPUT)
