# Flow setup

set design exact_match_table
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set repository [file normalize [file dirname [info script]]/..]

# Threshold flavours, the first giving flops and clock buffers
set flavours {LVT RVT SLVT}

# Liberty files by corner
set liberty_dir $platform/lib/NLDM
set corner_tags {slow SS fast FF}
set liberty {}
foreach {corner tag} $corner_tags {
    foreach flavour $flavours {
        foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
            dict lappend liberty $corner $liberty_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release.lib.gz
        }
        dict lappend liberty $corner $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
}

# SRAM views
set sram_master fakeram_256x128
set sram_liberty $liberty_dir/$sram_master.lib
set sram_lef $platform/lef/$sram_master.lef

# Technology and cell LEFs
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_[string range $flavour 0 end-2]_1x_220121a.lef
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so it must never reach the netlist that scan
# insertion swaps. Of the scan flops only SDFHx1 is allowed, which repair may
# move between thresholds.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx2* SDFHx3* SDFHx4* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Physical cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set site_width 0.054
set row_height 0.270

# Layers
set signal_layers M2-M7
set clock_layers M4-M7

# Read Liberty for every corner
proc read_timing_views {} {
    global liberty sram_liberty platform
    source $platform/liberty_suppressions.tcl
    define_corners {*}[dict keys $liberty]
    dict for {corner files} $liberty {
        foreach file $files {
            read_liberty -corner $corner $file
        }
        # The SRAM has a typical view only, so the constraints derate it for every corner.
        read_liberty -corner $corner $sram_liberty
    }
}

# Return the cell views of one corner, slow, typical or fast
# The kit's typical views carry the same names as the slow ones with TT for SS.
proc corner_views {corner} {
    global liberty
    if {$corner eq "typical"} {
        return [lmap file [dict get $liberty slow] {string map {_SS_ _TT_} $file}]
    }
    if {![dict exists $liberty $corner]} {
        error "unknown corner $corner, expected slow, typical or fast"
    }
    return [dict get $liberty $corner]
}

# Set layer and wire parasitics
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl

    # Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Estimate clock wires on M5 rather than the platform's blend of layers.
    set_wire_rc -clock -layer M5
}
