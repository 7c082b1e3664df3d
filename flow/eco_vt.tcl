# Threshold swaps on the routed database, from the planned list

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_2_eco
set block [ord::get_db_block]
set db [ord::get_db]

# Same outline and pin shapes, or the wires no longer fit
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# Wires of every net, to compare after the swaps
proc wire_sizes {block} {
    set sizes {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        dict set sizes [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire length]}]
    }
    return $sizes
}
# Timing on the ECO's parasitics, which the swaps leave as they were
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $build/5_2_eco.spef
read_spef -corner ff $build/5_2_eco.spef
set hold_before [sta::worst_slack_cmd min]

set wires_before [wire_sizes $block]

set file [open $build/5_3_vt_swaps.txt]
set swaps [split [string trim [read $file]] "\n"]
close $file
foreach swap $swaps {
    lassign $swap name old_name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_name} {
        error "planned swap '$swap' does not match the database"
    }
    set old [$inst getMaster]
    set new [$db findMaster $new_name]
    if {$new eq "NULL"} {
        error "no master $new_name"
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] || [pin_shapes $old] ne [pin_shapes $new]} {
        error "swap of $name from $old_name to $new_name changes its outline or pins"
    }
    $inst swapMaster $new
}
if {[wire_sizes $block] ne $wires_before} {
    error "the threshold swaps changed wires"
}
utl::info FLW 40 "[llength $swaps] cells swapped to another threshold flavour, every wire kept."
write_stage 5_3_vt

tee -file $build/reports/5_3_vt_summary.txt {report_worst_slack -max}
tee -append -file $build/reports/5_3_vt_summary.txt {report_worst_slack -min}
tee -append -file $build/reports/5_3_vt_summary.txt {report_tns}
report_checks -path_delay max -corner ss -group_path_count 10 > $build/reports/5_3_vt_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/5_3_vt_hold.txt

# A faster cell can take hold below zero, which this stage cannot mend.
# A miss that the ECO left (run 035: -1.72 ps on one scan path, with no
# swap planned) is the repair stage's (flow/eco_fix.tcl), so the stage
# fails only where the swaps took hold below zero and below its slack
# before them.
set hold [sta::worst_slack_cmd min]
utl::info FLW 41 "Worst hold slack [sta::format_time $hold_before 2] before the swaps and [sta::format_time $hold 2] after."
if {$hold < 0 && $hold < $hold_before} {
    file delete $build/5_3_vt.odb
    error "hold slack [sta::format_time $hold 2] after the threshold swaps"
}
