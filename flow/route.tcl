# Global and detailed routing, signals on M2 to M7

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_cts
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Detailed routing
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/reports/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
global_connect

# Reports from the routed wires
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 10 > $build/reports/5_route_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/5_route_hold.txt
report_worst_slack -max > $build/reports/5_route_summary.txt
report_worst_slack -min >> $build/reports/5_route_summary.txt
report_tns >> $build/reports/5_route_summary.txt
write_stage 5_route
