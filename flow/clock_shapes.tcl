# Clock net shapes for the clock picture

source [file dirname [info script]]/clock_trunk.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set output [open $::env(CLOCK_SHAPES) w]

# Write the die outline
set die [$block getDieArea]
puts $output "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write each clock shape with its class
set trunk {}
foreach net [trunk::nets $block {core_clk mgmt_clk}] {
    dict set trunk $net 1
}
set counts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [$net getWire] eq ""} {
        continue
    }
    set class [expr {[dict exists $trunk $net] ? "trunk" : "leaf"}]
    foreach shape [wire_shapes $net] {
        lassign $shape via layer box
        if {$via eq ""} {
            puts $output "$class [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            dict incr counts $class
        }
    }
}
close $output
puts "Clock shapes written to $::env(CLOCK_SHAPES): $counts"
