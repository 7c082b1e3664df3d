# Detailed routing, signals on M2 to M7, from the global routes

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/router_peak.tcl
open_stage 5_1_2_grt
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers

# The router stops once it is clean, or after its iteration 64. Its first
# three iterations reroute the whole die and later ones only the tiles
# around the violations left, so the iterations after the 129 violations
# of run 012 should take minutes each, against 13 to 34 minutes for each
# of the first four. A report after each iteration from the second on
# keeps the violations of a run that is stopped early.
detailed_route \
    -output_drc $build/reports/5_route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
report_router_peak
global_connect

# Extraction drops the router's patches, so the database is written first.
write_stage 5_route

# The ECO's list of nets without pin access belongs to the old wires
file delete $build/5_2_eco_stuck_nets.txt

# Parasitics for the ECO and reports from the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
report_checks -path_delay max -corner ss -group_path_count 10 > $build/reports/5_route_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/5_route_hold.txt
report_worst_slack -max > $build/reports/5_route_summary.txt
report_worst_slack -min >> $build/reports/5_route_summary.txt
report_tns >> $build/reports/5_route_summary.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_route_electrical.txt
