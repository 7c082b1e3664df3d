# Hold repair on the extracted wires of the repair stage
#
# Hold is repaired to 5 ps at both corners, and no buffer may take setup
# below 10 ps. The paths come from the routed and extracted database, so
# only what the last routing left is mended: in run 035 that was one scan
# shift path (-1.72 ps at FF) with no cell between its two flops.

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/router_peak.tcl
source $root/flow/eco_route.tcl
open_stage 5_4_fix
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
read_spef -corner ss $build/5_4_fix.spef
read_spef -corner ff $build/5_4_fix.spef
tee -file $build/reports/5_5_hold_before.txt {report_worst_slack -max}
tee -append -file $build/reports/5_5_hold_before.txt {report_worst_slack -min}
tee -append -file $build/reports/5_5_hold_before.txt {report_tns}
foreach corner {ss ff} {
    tee -append -file $build/reports/5_5_hold_before.txt [list report_check_types -max_slew -max_capacitance -violators -corner $corner]
}
report_checks -path_delay max -corner ss -group_path_count 10 > $build/reports/5_5_hold_before_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/5_5_hold_before_hold.txt

eco_snapshot

repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 1 -verbose
eco_legalise
eco_route 5_5_hold
write_stage 5_5_hold
