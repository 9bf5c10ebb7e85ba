# One reserved M7 track left open
# Fails: reserved M7

set band [rules::reserved_band M7 [lindex [rules::reserved_track_dbu M7] 10]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $band} {
    odb::dbObstruction_destroy $obstruction
    puts "Removed the blockage over M7 track at [lindex $band 0] DBU"
    break
  }
}
