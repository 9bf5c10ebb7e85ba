# Read the cell views of one corner as sign-off times them

# Read the views of one corner, slow, typical or fast, and the SRAM's view.
# The clock gates' arcs are read without their condition on ENA and SE: with
# it, OpenSTA passes no edge through a gate whose enable is held, and the scan
# mode then lost 3 to 10 ps against sign-off, which times those arcs. The
# edited copies are written under copies.
proc read_corner_liberty {corner copies} {
    global platform sram_liberty
    source $platform/liberty_suppressions.tcl
    file mkdir $copies
    foreach file [corner_views $corner] {
        if {[string match *_SEQ_* [file tail $file]]} {
            set channel [open $file]
            set text [read $channel]
            close $channel
            set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
            set file $copies/[file tail $file]
            set channel [open $file w]
            puts -nonewline $channel $text
            close $channel
            puts "Corner views: $count clock gate conditions dropped in [file tail $file]"
        }
        read_liberty $file
    }
    read_liberty $sram_liberty
}
