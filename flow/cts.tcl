# Clock trees, one for each functional clock from its mux, macros tapped early

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scan.tcl
open_stage 3_place
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins leave the tree while it is built
# The builder would give the 14 macros a tree of their own, clocked well
# apart from the registers, so we hang them on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Nets of a clock tree below a root net, through buffers and, when asked,
# through clock gates
proc tree_nets {root through_gates} {
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
            } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            set next [$output getNet]
            if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
                lappend nets $next
                lappend pending $next
            }
        }
    }
    return $nets
}

# Arrival in ps at the slow corner
proc rise_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Early taps for the macros
# Each macro clock pin joins a net of its own ungated tree, driven by a clock
# buffer, whose arrival lies nearest 50 ps before the mean arrival at the
# tree's registers. Distance counts 1 ps a micron against a candidate, so
# the tap stays near the pin.
set offset 50.0
foreach {iterm root_net} $macro_clocks {
    set total 0.0
    set count 0
    foreach net [tree_nets $root_net 1] {
        foreach load [$net getITerms] {
            if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] findMTerm QN] ne "NULL"} {
                set total [expr {$total + [rise_arrival $load]}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "no registers on the tree of [$root_net getName]"
    }
    set target [expr {$total / $count - $offset}]
    lassign [$iterm getAvgXY] found x y
    set best $root_net
    set best_cost 1e9
    set best_error 0.0
    foreach net [tree_nets $root_net 0] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set error [expr {abs([rise_arrival $driver] - $target)}]
        if {$error + $distance < $best_cost} {
            set best $net
            set best_cost [expr {$error + $distance}]
            set best_error $error
        }
    }
    $iterm connect $best
    puts [format "macro tap %s/%s on %s, %.0f ps from target" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_error]
}

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 12
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
report_clock_skew > $build/reports/4_cts_skew.txt
report_clock_latency > $build/reports/4_cts_latency.txt
report_checks -path_delay max -corner ss -group_path_count 10 > $build/reports/4_cts_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/4_cts_hold.txt
report_tns > $build/reports/4_cts_summary.txt
report_wns >> $build/reports/4_cts_summary.txt
report_worst_slack -max >> $build/reports/4_cts_summary.txt
report_worst_slack -min >> $build/reports/4_cts_summary.txt
tee -append -file $build/reports/4_cts_summary.txt {report_design_area}
write_stage 4_cts
