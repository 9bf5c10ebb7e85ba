# Scan chain trace
#
# Sourced by check_floorplan.tcl with $block, $flops and $scan_in set.

# Find what a net feeds next in a chain, through buffers and inverters
proc check::chain_next {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[check::is_buffer $master]} {
        foreach output [check::signal_terms $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Walk a clock pin back to its port through buffers and clock gates
proc check::clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[check::is_buffer $master]} {
      set net [[lindex [check::signal_terms $inst INPUT] 0] getNet]
    } elseif {[check::is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unknown
}

set chained {}
set broken {}
set mixed {}
set lengths {}
set ends {}
set named_ports [lmap bterm $scan_in {list [$bterm getName] $bterm}]
foreach bterm [lmap entry [lsort -dictionary -index 0 $named_ports] {lindex $entry 1}] {
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  while 1 {
    set next [check::chain_next $net]
    if {[llength $next] != 1} {
      lappend broken "[$bterm getName] after [expr {$last eq "" ? "the port" : $last}] reaches [llength $next] chain elements"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      lappend ends "[$bterm getName]->[$object getName] ends on $last"
      break
    }
    if {[dict exists $chained $object]} {
      lappend broken "[$bterm getName] loops at [$object getName]"
      break
    }
    dict set chained $object 1
    incr length
    set last [$object getName]
    dict set domains [check::clock_root [[$object findITerm CLK] getNet]] 1
    set output [$object findITerm QN]
    if {$output eq "NULL" || $output eq ""} {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
  }
  lappend lengths $length
  if {[dict size $domains] > 1} {
    lappend mixed "[$bterm getName] spans [dict keys $domains]"
  }
}

set unchained {}
foreach inst $flops {
  if {![dict exists $chained $inst]} {
    lappend unchained [$inst getName]
  }
}
set lengths [lsort -integer $lengths]
puts "Scan chain ends: [join $ends {, }]"
check::expect [expr {[llength $scan_in] > 0 && [llength $broken] == 0}] "scan chains" \
  "[llength $scan_in] chains, [lindex $lengths 0] to [lindex $lengths end] flops[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"
check::expect [expr {[llength $unchained] == 0}] "scan coverage" \
  "[dict size $chained] of [llength $flops] flops on a chain[expr {[llength $unchained] ? ", missing [join [lrange $unchained 0 4] {, }]" : ""}]"
check::expect [expr {[llength $mixed] == 0}] "scan domains" \
  [expr {[llength $mixed] ? [join $mixed {, }] : "every chain stays in one clock domain"}]
