# Clock trunk routing, one pass a session

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/trunk_stubs.tcl
set pass $::env(TRUNK_PASS)
set output $build/route
set reports $output/reports
file mkdir $reports

# Read the globally routed design, or the last pass
# The router keeps its view of the design from one run to the next within a
# session and does not see nets held or obstructions made in between, so
# each pass runs in a session of its own.
read_timing_views
read_db $::env(TRUNK_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![file exists $::env(RULES_FILE)]} {
    error "route: $::env(RULES_FILE) is missing, so the trunk layers and cell padding can't be applied"
}
source $::env(RULES_FILE)
rules::pad_cells
rules::clock_layers
set block [ord::get_db_block]
set trunk [trunk::nets $block {core_clk mgmt_clk}]

# Obstruct below M6 outside windows round the trunk pins
# Below M6 the trunk may only reach its pins. The windows are half the
# pin-access distance wide, so that the windows of two pins overlap only
# where the pins stand closer than that distance. With full-size windows the
# router joined neighbouring pins on M2 and M3 through the overlap.
set window [expr {$rules::pin_access_um / 2}]

# Narrow the windows again on the fourth pass
# The nets that stray after two passes join two pins that stand closer than
# the pin-access distance, mostly a clock gate and the buffer beside it,
# whose half-size windows still touch. The fifth pass goes back to the
# half-size windows for a net whose pin the narrow window leaves no legal
# way up, such as a pin under an M5 supply strap.
if {$pass == 3} {
    set window [expr {$rules::pin_access_um / 4}]
}

# Keep the trunk off the tracks beside reserved ones
# The fourth and fifth passes route the stray nets with every free track
# open, since a net that has strayed twice has little room left.
set outer {}
if {$pass < 3} {
    set outer [trunk::block_outer_tracks $block]
}

if {$pass == 0} {
    # Route the whole trunk alone
    set blocked [trunk::block_lower_layers $block $trunk {M2 M3 M4 M5} $window]
    trunk::route_alone $block $trunk -output_drc $reports/trunk_drc_0.rpt -verbose 1
    trunk::unblock $blocked
    set violations [trunk::violations $reports/trunk_drc_0.rpt]
    if {$violations > 0} {
        error "route: the trunk pass left $violations violations"
    }

    # Draw the short stray nets up to M6 by script
    # A clock gate and the buffer it drives often stand about 1.1 um apart,
    # and the router joins their pins on M2 straight across the obstruction
    # between the two windows, which it takes for a cost and not a wall. The
    # stray nets with one load within 3 um are drawn instead, from the access
    # points that the run above left in the database. The span takes in
    # every two-pin stray of the current build (the widest spans 2.3 um) and
    # keeps the drawn M6 wires short.
    set stray [trunk::stray_nets $block $trunk M6 $rules::pin_access_um]
    trunk::draw_short_nets $block $stray 3.0 $rules::pin_access_um
} else {
    # Route the stray nets again with only their own windows open
    # A net can still stray into the window of another trunk pin, so the rest
    # of the trunk is held while the stray nets are routed again. The nets
    # drawn in pass 0 are never routed again.
    set stray [trunk::stray_nets $block $trunk M6 $rules::pin_access_um]
    set stray [lmap net $stray {expr {[trunk::is_drawn $net] ? [continue] : $net}}]

    # Leave out the nets that broke a rule in this pass's first run
    if {[info exists ::env(TRUNK_EXCLUDE)]} {
        set excluded [split [string trim [read [set channel [open $::env(TRUNK_EXCLUDE)]]]] "\n"]
        close $channel
        set stray [lmap net $stray {expr {[$net getName] in $excluded ? [continue] : $net}}]
        puts "route: trunk pass $pass again, [llength $excluded] nets kept from pass [expr {$pass - 1}]"
    }
    puts "route: trunk pass $pass, [llength $stray] nets below M6 beyond pin access"
    if {[llength $stray] > 0} {
        trunk::hold $block [lmap net $trunk {expr {$net in $stray ? [continue] : $net}}]

        # Keep the stray nets clear of the held trunk's line ends and corners
        # The router judges only the plain spacing against held wiring. A
        # stray net routed beside a held trunk stub on M4 left a corner
        # spacing marker that only the sign-off routing check saw.
        set keep_out [trunk::keep_out $block]
        foreach net $stray {
            odb::dbWire_destroy [$net getWire]
        }
        trunk::clear_access_points $block
        set blocked [trunk::block_lower_layers $block $stray {M2 M3 M4 M5} $window]
        if {[catch {trunk::route_alone $block $stray -output_drc $reports/trunk_drc_$pass.rpt -verbose 1} message]} {
            # Keep the last pass when a window is too small to reach a pin
            puts "route: trunk pass $pass failed ($message), the trunk of pass [expr {$pass - 1}] is kept"
            file copy -force $::env(TRUNK_INPUT) $::env(TRUNK_OUTPUT)
            exit
        }

        # Keep the last pass when the router left a violation
        # The logic is routed round the held trunk later, and no pass judges
        # the trunk's own wires again.
        # A first run names the stray nets with a violation, so that the
        # pass can run again without them.
        set violations [trunk::violations $reports/trunk_drc_$pass.rpt]
        if {$violations > 0} {
            puts "route: trunk pass $pass left $violations violations, the trunk of pass [expr {$pass - 1}] is kept"
            set names [lmap net $stray {$net getName}]
            set offending [lmap name [trunk::violation_nets $reports/trunk_drc_$pass.rpt] {
                expr {$name in $names ? $name : [continue]}
            }]
            puts "route: [llength $offending] stray nets with a violation: $offending"
            if {![info exists ::env(TRUNK_EXCLUDE)] && [llength $offending] > 0} {
                set channel [open $::env(TRUNK_OUTPUT).exclude w]
                puts $channel [join $offending "\n"]
                close $channel
            }
            file copy -force $::env(TRUNK_INPUT) $::env(TRUNK_OUTPUT)
            exit
        }
        trunk::unblock $blocked
        trunk::unblock $keep_out
        trunk::release
    }
}
trunk::unblock $outer
lassign [trunk::track_share $block $trunk] middle outer_length
puts [format "route: trunk on M6 and M7, %.1f um on middle tracks, %.1f um beside a reserved track" $middle $outer_length]
puts "route: after trunk pass $pass, [llength [trunk::stray_nets $block $trunk M6 $rules::pin_access_um]] nets below M6 beyond pin access"
write_db $::env(TRUNK_OUTPUT)
