# Hold repair on the extracted wires of the repair stage, after the size
# of the north-west macro taps' driver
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

# Size of the north-west macro taps' driver
# The repair stage placed macro_tap_driver_0, a BUFx16f in SLVT, on
# placement estimates. On the extracted wires it took the macros of banks
# 0 to 3 from -1.9 to 4.7 ps early at FF and 11.5 to 18.1 at SS (run 035)
# to 17.5 to 20.7 at FF and 35.8 to 38.7 at SS (run 037, make measure),
# over the window at SS: the old wire had cost about 20 ps at both
# corners, where the estimate had seen about half of that. Timed on the
# same database and SPEF with each other master (one corner a session),
# a BUFx12f in RVT gave 12.3 to 14.9 ps at FF and 19.2 to 21.7 at SS, in
# the middle of the window and level with the other ten macros; a BUFx16f
# in RVT gave 9.4 to 12.0 and 16.1 to 18.6, in LVT 15.5 to 18.1 and 29.1
# to 31.5. The driver is sized here, where the wires are known, and its
# two nets are routed again with the hold buffers.
set tap_driver [$block findInst macro_tap_driver_0]
if {$tap_driver eq "NULL"} {
    error "no macro_tap_driver_0 in the repair stage's database"
}
$tap_driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
utl::info FLW 69 "macro_tap_driver_0 is now BUFx12f_ASAP7_75t_R."

repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 1 -verbose
eco_legalise
eco_route 5_5_hold
write_stage 5_5_hold
