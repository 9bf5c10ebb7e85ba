# One scan flop's SE tied low, so it loads D while the others shift
# Fails: SCAN SHIFT FAIL

# Pick the first flop by name that follows another flop in its chain
set scan_master SDFHx1_ASAP7_75t_L
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $scan_master} {
    continue
  }
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver ne "NULL" && $driver ne "" && [[[$driver getInst] getMaster] getName] eq $scan_master} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no scan flop follows another"
}

# Tie its SE to a new tie-low cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_shift_tie]
set net [odb::dbNet_create $block scan_shift_tie_low]
[$tie findITerm L] connect $net
set enable [$victim findITerm SE]
$enable disconnect
$enable connect $net
puts "Tied SE of [$victim getName] low"
