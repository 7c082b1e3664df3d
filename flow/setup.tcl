# OpenROAD session setup for every stage after synthesis

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
source $platform/liberty_suppressions.tcl
file mkdir $build/reports

# Corners for repair
# Macros carry their typical view at both corners, derated in the SDC.
define_corners ss ff
foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat [cell_libs FF] $macro_libs] {
    read_liberty -corner ff $lib
}

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Wire parasitics
# Clock wires are estimated on M5, whose 19 ohm/um is well below the
# platform's blended clock figure of 51 ohm/um.
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.6e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.6e-1
}

# Stage database and functional constraints
proc open_stage {name} {
    global build root
    read_db $build/$name.odb
    read_sdc $root/constraints/func.sdc
    set_parasitics
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
}
