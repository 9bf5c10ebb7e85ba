# VDD pin of one scan flop taken off its net
# Fails: supply pins

set done 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "Disconnected VDD of [$inst getName]"
    set done 1
    break
  }
}
if {!$done} {
  error "no scan flop found"
}
