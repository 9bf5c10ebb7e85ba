# core_rst_n renamed, so the constraints name a port that is not there
# Fails: sdc matches

set port [$block findBTerm core_rst_n]
if {$port eq "NULL"} {
  error "no core_rst_n port"
}
$port rename core_reset_n
puts "Renamed core_rst_n to [$port getName]"
