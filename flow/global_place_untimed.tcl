# Global placement without the placer's timing-driven pass
# The landing check judges no timing, and the timing-driven pass costs a
# repair over the whole netlist (about 20 minutes of the stage). This runs
# flow/global_place.tcl as it is, with global_placement stripped of its
# timing-driven options. The stage's hash names the setting, so a placement
# made here never stands in for the flow's own.

rename global_placement wct_global_placement_timed
proc global_placement {args} {
    set kept {}
    set skip 0
    foreach arg $args {
        if {$skip} {
            set skip 0
            continue
        }
        switch -- $arg {
            -timing_driven {}
            -timing_driven_net_reweight_overflow {
                set skip 1
            }
            default {
                lappend kept $arg
            }
        }
    }
    utl::info FLW 40 "Global placement without its timing-driven pass: $kept"
    wct_global_placement_timed {*}$kept
}
source [file join [file dirname [info script]] global_place.tcl]
