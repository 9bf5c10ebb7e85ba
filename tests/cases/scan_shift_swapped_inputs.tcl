# Two neighbouring scan flops with their SI nets swapped, which drops the first from its chain
# Fails: on no chain

# Find the first flop by name whose scan input and output both link to flops
set scan_master SDFHx1_ASAP7_75t_L
set first ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $scan_master} {
    continue
  }
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || [[[$driver getInst] getMaster] getName] ne $scan_master} {
    continue
  }
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$load getInst] getMaster] eq [$inst getMaster] && [[$load getMTerm] getName] eq "SI"} {
      set first $inst
      set second [$load getInst]
      break
    }
  }
  if {$first ne ""} {
    break
  }
}
if {$first eq ""} {
  error "no two neighbouring scan flops"
}

# Swap the SI nets
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "Swapped SI of [$first getName] and [$second getName]"
