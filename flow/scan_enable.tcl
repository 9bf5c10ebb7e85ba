# Scan enable branch of the management domain
#
# The management domain's registers stand beside the scan_enable port, on the
# west edge, but the placer's buffer tree took the enable about 70 um east and
# back before it reached them. Their SE pins are timed against one core period
# from the port (func mode), so the detour alone missed that bound. This file
# gives those pins a buffer of their own, driven from the port's net.
#
# The rest of the tree reaches the east end through about fifteen buffer
# levels, some of them single-load buffers beside their one load and many of
# them BUFx2 and BUFx3 cells in LVT and RVT, which repair left when the tree
# had slack. scan_enable::strengthen removes the single-load buffers whose
# load stands within a few microns, and gives every other buffer of the tree
# the SLVT BUFx12f, or BUFx16f above 16 loads, where the setup slack through
# the buffer is short. Elsewhere the weak levels stay, since the registers
# near the port need their delay for hold at FF (all buffers strengthened:
# hold -35.7 ps).

namespace eval ::scan_enable {
  variable buffer_name scan_enable_mgmt_buffer
  variable net_name scan_enable_mgmt
  variable buffer_master BUFx12f_ASAP7_75t_SL
  variable strong_master BUFx16f_ASAP7_75t_SL
  variable strong_fanout 16
}

proc ::scan_enable::is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

# Return every net of a clock, from its port through buffers, inverters and
# clock gates
proc ::scan_enable::clock_nets {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan_enable: clock port $port is not in the design"
  }
  set nets {}
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB[0-9]|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Return the input pins that the port's buffer tree reaches, and its buffers
proc ::scan_enable::tree {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan_enable: port $port is not in the design"
  }
  set sinks {}
  set buffers {}
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match INV* [[$inst getMaster] getName]]} {
        error "scan_enable: the tree of $port holds an inverter, [$inst getName]"
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# Drive the sinks in one clock domain from a buffer of their own on the port's
# net, and remove the buffers of the old tree left without loads. Returns the
# number of pins moved.
proc ::scan_enable::split {block port clock} {
  variable buffer_name
  variable net_name
  variable buffer_master
  set domain [clock_nets $block $clock]
  lassign [tree $block $port] sinks buffers
  set moved {}
  foreach iterm $sinks {
    set clocked 0
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isClocked] && [$pin getNet] ne "NULL" && [dict exists $domain [$pin getNet]]} {
        set clocked 1
      }
    }
    if {$clocked && [[$iterm getNet] getName] ne $net_name} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    puts "scan_enable: every $clock pin of $port already on $net_name"
    return 0
  }

  # Place the buffer at the middle of its loads; legalization follows
  set x 0
  set y 0
  foreach iterm $moved {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $moved]
  set net [$block findNet $net_name]
  set buffer [$block findInst $buffer_name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $net_name]
  }
  if {$buffer eq "NULL" || $buffer eq ""} {
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL" || $master eq ""} {
      error "scan_enable: no master $buffer_master"
    }
    set buffer [odb::dbInst_create $block $master $buffer_name]
    [$buffer findITerm A] connect [[$block findBTerm $port] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }

  # Remove buffers left without loads, from the leaves up
  set removed {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $buffers {
      if {[dict exists $removed $inst]} {
        continue
      }
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      set out_net [$output getNet]
      if {$out_net ne "NULL" && [llength [$out_net getITerms]] + [llength [$out_net getBTerms]] > 1} {
        continue
      }
      dict set removed $inst 1
      odb::dbInst_destroy $inst
      if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
      set changed 1
    }
  }
  puts "scan_enable: $count $clock pins of $port moved to $buffer_name, [dict size $removed] buffers left without loads removed"
  return $count
}


proc ::scan_enable::output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "scan_enable: [$inst getName] has no output"
}

# Setup slack through a buffer's output, in the timer's units
proc ::scan_enable::slack {inst} {
  set pin [sta::find_pin "[$inst getName]/[[[output_pin $inst] getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "scan_enable: the timer has no output pin of [$inst getName]"
  }
  return [get_property $pin slack_max]
}

# Remove single-load buffers near their load, then give every buffer of the
# tree a strong master, never a weaker one than it has, each only where the
# setup slack through it is below short_ps. Returns the number of buffers
# removed and resized.
proc ::scan_enable::strengthen {block port reach_um short_ps} {
  variable buffer_master
  variable strong_master
  variable strong_fanout
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set medium [[ord::get_db] findMaster $buffer_master]
  set strong [[ord::get_db] findMaster $strong_master]

  # Slack is read once, before any change
  lassign [tree $block $port] sinks buffers
  set short {}
  foreach inst $buffers {
    if {[slack $inst] < $short_ps} {
      dict set short [$inst getName] 1
    }
  }

  # A buffer whose only load is another buffer close by adds a stage and
  # isolates nothing: its load joins the buffer's input net
  set removed 0
  foreach inst $buffers {
    set output [output_pin $inst]
    set net [$output getNet]
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    if {![is_buffer [$load getInst]] || ![dict exists $short [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [[$load getInst] getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) > $reach} {
      continue
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    $load disconnect
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $load connect $upstream
    incr removed
  }

  # Resize what is left
  lassign [tree $block $port] sinks buffers
  set resized 0
  foreach inst $buffers {
    set name [[$inst getMaster] getName]
    if {[string match BUFx24*_SL $name] || ![dict exists $short [$inst getName]]} {
      continue
    }
    set loads [expr {[llength [[[output_pin $inst] getNet] getITerms]] - 1}]
    set master $medium
    if {$loads > $strong_fanout || [regexp {^BUFx(16|24)} $name]} {
      set master $strong
    }
    if {$name ne [$master getName]} {
      $inst swapMaster $master
      incr resized
    }
  }
  puts "scan_enable: $removed single-load buffers of $port removed, $resized of [llength $buffers] buffers resized, each with under [format %g $short_ps] ps of setup slack"
  return [expr {$removed + $resized}]
}
