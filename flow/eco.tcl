# ECO round on the final database: timing repair on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
open_stage 6_final
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef

# Only new and resized cells may move
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/7_eco_drc.rpt
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_L
}
filler_placement $fillers
global_connect
write_stage 7_eco
