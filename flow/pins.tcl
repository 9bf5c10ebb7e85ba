# Pin sides

# Find the logic column nearest the middle of the strip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set result_span {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock] || [$sram getOrient] ne "MY"} {
        continue
    }
    set west_edge [[$sram getBBox] xMax]
    set east_edge [$die xMax]
    foreach other [$block getInsts] {
        set other_west [[$other getBBox] xMin]
        if {[[$other getMaster] isBlock] && $other_west >= $west_edge && $other_west < $east_edge} {
            set east_edge $other_west
        }
    }
    set distance [expr {abs(($west_edge + $east_edge) / 2.0 - $middle)}]
    if {$result_span eq "" || $distance < [lindex $result_span 0]} {
        set result_span [list $distance $west_edge $east_edge]
    }
}
if {$result_span eq ""} {
    error "pins: no mirrored SRAM found, so the result column is unknown"
}
lassign $result_span distance column_west column_east

# Results leave south of that column
set_io_pin_constraint -pin_names [get_ports result_*] \
    -region bottom:[expr {double($column_west) / $dbu}]-[expr {double($column_east) / $dbu}]

# Write, register, scan, resets and the management clock enter from the west
set west_ports [get_ports {write_* reg_* scan_* core_rst_n mgmt_rst_n mgmt_clk}]
set_io_pin_constraint -pin_names $west_ports -region left:*
