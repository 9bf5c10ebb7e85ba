# Routed wire shapes

# Return each shape of a net's routed wire as {via layer box}: the via, or an
# empty string for a wire, then the layer (a via's bottom layer) and the box
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return $shapes
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                lappend shapes [list $via [$via getBottomLayer] [$shape getBox]]
            } else {
                lappend shapes [list "" [$shape getTechLayer] [$shape getBox]]
            }
        }
    }
    return $shapes
}
