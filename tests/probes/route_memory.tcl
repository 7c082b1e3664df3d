# Probe: the routing stage's detailed_route alone, for its memory and time
#
#   WCT_BUILD=DIR (holding 5_1_2_grt.odb) PROBE_OUT=DIR [PROBE_ITERS=1] \
#   openroad -no_init -no_splash -exit tests/probes/route_memory.tcl
#
# The router's arguments are flow/route.tcl's. PROBE_ITERS bounds the
# iterations, and no database is written.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
source $root/flow/router_peak.tcl
set out $::env(PROBE_OUT)
file mkdir $out
open_stage 5_1_2_grt
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_args [list -output_drc $out/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {[info exists ::env(PROBE_ITERS)]} {
    lappend route_args -droute_end_iter $::env(PROBE_ITERS)
}
detailed_route {*}$route_args
report_router_peak
