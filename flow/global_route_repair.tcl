# Global routing again from scratch, and a last repair on its parasitics

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_1_grt
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Fresh routes
# The incremental route that closes the first stage leaves the nets of the
# cells that the hold buffers' legalization moved on detours: its estimate
# read -112.8 ps of setup and 134 slew misses at SS, where a fresh route of
# the same placement read -50.8 ps (run 020). Repair in that stage's open
# incremental session saw neither.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_2_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew, setup and hold on the fresh routes
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 30 -skip_last_gasp -skip_buffer_removal -verbose
read_sdc $root/constraints/flow.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 10 -max_buffer_percent 1 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# Reports, hold in both modes and setup in functional mode
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/5_1_2_grt_hold.txt
report_worst_slack -min > $build/reports/5_1_2_grt_summary.txt
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $build/reports/5_1_2_grt_setup.txt
report_tns >> $build/reports/5_1_2_grt_summary.txt
report_wns >> $build/reports/5_1_2_grt_summary.txt
report_worst_slack -max >> $build/reports/5_1_2_grt_summary.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_2_grt_electrical.txt
tee -append -file $build/reports/5_1_2_grt_summary.txt {report_design_area}
write_stage 5_1_2_grt
