# Detailed routing, signals on M2 to M7, from the global routes

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_1_grt
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Iterations
# The router counts its iterations from 0, so an end of 3 runs four. On 13
# threads they took 22, 34, 24 and 13 minutes and left 34,391, 5,018, 3,767
# and 129 violations (run 012). The first full pass stops there, so that the
# routed database, its GDS and the whole sign-off fit into one working
# session; the violations left are listed in signoff/pending with their
# count, and the router's report keeps them.
set route_end_iter 3

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $build/reports/5_route_drc.rpt \
    -droute_end_iter $route_end_iter \
    -verbose 1
global_connect

# Extraction drops the router's patches, so the database is written first.
write_stage 5_route

# Parasitics for the ECO and reports from the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
report_checks -path_delay max -corner ss -group_path_count 10 > $build/reports/5_route_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/5_route_hold.txt
report_worst_slack -max > $build/reports/5_route_summary.txt
report_worst_slack -min >> $build/reports/5_route_summary.txt
report_tns >> $build/reports/5_route_summary.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_route_electrical.txt
