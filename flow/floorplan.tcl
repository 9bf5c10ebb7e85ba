# Floorplan

source [file dirname [info script]]/setup.tcl
set output $build/floorplan
file mkdir $output

# Read the netlist
read_timing_views
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_verilog $build/synth/$design.v
link_design $design
read_sdc $repository/constraints/func.sdc
set_parasitics

# Replace the flops by scan flops
source $repository/flow/scan.tcl
scan::replace_flops

# Measure the cells and SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_count 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
        lappend srams [list $index $inst]
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match SDF* [$master getName]]} {
        incr flop_count
    }
}
set srams [lsort -integer -index 0 $srams]
set sram_master_db [[lindex $srams 0 1] getMaster]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
puts [format "Cells %.0f um2 with %d scan flops, %d SRAMs %.0f um2" $cell_area $flop_count [llength $srams] $sram_area]

# Size the core for half utilization after repair
# Repair and the clock tree are allowed a tenth of the cell area.
set expected_area [expr {$cell_area * 1.10}]
set target_utilization 0.50
set north_band 11.0
set rows [expr {int(ceil(($sram_height + $north_band) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {($expected_area + $sram_area) / $target_utilization / $core_height}]

# Put the die on the grid of four M6 and M7 tracks
# The core margin is a whole number of rows, sites and M4 tracks, so the SRAM
# pins at the south edge land on M4 tracks.
set track_group 0.256
set margin 2.16
set die_width [expr {ceil(($core_width + 2 * $margin) / $track_group) * $track_group}]
set die_height [expr {ceil(($core_height + 2 * $margin) / $track_group) * $track_group}]
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_right [expr {$margin + $sites * $site_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_right $core_top] -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_right - $margin}] $core_height]

# Load the manufacturability rules
if {![file exists $::env(RULES_FILE)]} {
    error "floorplan: $::env(RULES_FILE) is missing, so the reserved tracks and cell padding can't be applied"
}
source $::env(RULES_FILE)

# Split the free width between the west region and the logic columns
# The west region holds the write unit and registers, about half of what one
# column of two table blocks holds.
set west_share 0.5
set columns [expr {([llength $srams] + 1) / 2}]
set free_width [expr {$core_right - $margin - [llength $srams] * $sram_width}]
set column_width [expr {$free_width / ($columns + $west_share)}]
set west_width [expr {$west_share * $column_width}]
set pair_pitch [expr {2 * $sram_width + $column_width}]
puts [format "West region %.2f um, %d columns of %.2f um" $west_width $columns $column_width]

# Place the SRAMs upright on the south edge in mirrored pairs
# The even block of a pair is mirrored so that its pins face the odd one across
# the shared column, and each odd block abuts the next pair.
proc pair_start {pair} {
    global margin west_width pair_pitch site_width core_right columns
    if {$pair == $columns} {
        return $core_right
    }
    set offset [expr {$west_width + $pair * $pair_pitch}]
    return [expr {$margin + round($offset / $site_width) * $site_width}]
}
foreach entry $srams {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
        set x [pair_start $pair]
        set orientation MY
    } else {
        set x [expr {[pair_start [expr {$pair + 1}]] - $sram_width}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Block %d %s at %.3f %.3f %s" $index [$inst getName] $x $margin $orientation]
}

# Spread the key pins over the north edge with core_clk in the middle
proc bits {bus} {
    set names {}
    foreach port [get_ports $bus\[*\]] {
        regexp {\[([0-9]+)\]} [get_name $port] -> bit
        lappend names [list $bit [get_name $port]]
    }
    return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}
set key_data [bits key_data]
set key_tag [bits key_tag]
set key_half [expr {[llength $key_data] / 2}]
set north_pins [concat [lrange $key_data 0 $key_half-1] key_valid [lrange $key_tag 0 5] \
    core_clk [lrange $key_tag 6 end] [lrange $key_data $key_half end]]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_first track_count track_pitch
set track_first [expr {double($track_first) / $dbu}]
set track_pitch [expr {double($track_pitch) / $dbu}]
set slot_width [expr {($core_right - $margin) / [llength $north_pins]}]
set slot 0
foreach name $north_pins {
    set x [expr {$margin + ($slot + 0.5) * $slot_width}]
    set x [expr {$track_first + round(($x - $track_first) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    incr slot
}

# Place the other pins on their sides
source $repository/flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

# Insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 1.0

# Split the constant drivers
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

# Build the power grid
source $repository/flow/power_grid.tcl

# Reserve every fourth M6 and M7 track
# This comes after the grid because pdngen treats the blockages as covering all
# of M6 and M7 and then finds no room for the straps that sit between them.
rules::block_reserved_tracks

# Report and save
report_design_area
write_db $output/floorplan.odb
puts "Floorplan written to $output/floorplan.odb"
