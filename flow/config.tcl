# Flow settings for wct on ASAP7

set design wct
set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(WCT_BUILD)]} {
    set build [file normalize $::env(WCT_BUILD)]
} else {
    set build $root/build/$design
}
# Release databases are built on 13 threads, since the router's result
# depends on the count.
set threads 13
if {[info exists ::env(WCT_THREADS)]} {
    set threads $::env(WCT_THREADS)
}

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Threshold flavours, the first one gives flops, clock buffers, taps and ties
set flavours {L R SL}

set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

proc cell_libs {corner} {
    global lib_dir flavours
    set libs {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

# Macros have a typical view only, used at every corner
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the platform bars the xp and x1p sizes to
# ease routing.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF* ICG*}

# Synthesis
set clock_period 1176
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
# The outline was fixed at RTL freeze, from 56% utilization at 1.4:1 on the
# frozen netlist, and no longer follows the synthesized area.
set core_margin 2.16
set die_width 220.32
set die_height 157.68
set core_width 216.00
set core_height 153.36
set macro_halo 1.08

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.70

# Scan
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_chains_core 13
set scan_chains_dfi 2
set scan_chains_ring 1
