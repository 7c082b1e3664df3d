# ECO on the routed database: slew, setup and hold on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/router_peak.tcl
open_stage 5_route
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Parasitics of the routed wires, from the routing stage
# Extraction in this session would drop the router's patches from the
# database, so the stage reads the SPEF written after routing.
read_spef -corner ss $build/5_route.spef
read_spef -corner ff $build/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_2_eco_electrical_before.txt

# Nets and places before the edits
# The nets whose pins change or whose cells move are counted below as the
# ECO's touched nets.
set pins_before {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins_before [$net getName] [lsort $pins]
}
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# Clock muxes one size up, in SLVT, where the tree stage left them smaller
# The functional side of each clock mux was an AO21x1 in RVT, 62 ps of the
# core_clk insertion delay at SS. An AO21x2 in SLVT took 34 ps, and the
# port wire 8 ps more for its larger input, in a clock-tree probe on the
# placed design (run 009). The port budgets follow the mean register
# arrival, so the earlier clock moves no budget.
source $root/flow/scan.tcl
set mux_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
foreach clock_net {clk dfi_clock ring_clock} {
    set net [$block findNet $clock_net]
    if {$net eq "NULL"} {
        error "no clock net $clock_net"
    }
    set mux [[net_driver $net] getInst]
    if {[$mux getMaster] eq $mux_master} {
        continue
    }
    if {[[$mux getMaster] getName] ne "AO21x1_ASAP7_75t_R"} {
        error "clock mux [$mux getName] is [[$mux getMaster] getName], not AO21x1_ASAP7_75t_R"
    }
    $mux swapMaster $mux_master
    $mux setPlacementStatus PLACED
    utl::info FLW 31 "Clock mux [$mux getName] of $clock_net is now [$mux_master getName]."
}

# scan_clk's select gate for the core root at its pin, and the scan delay
# chains of the dfi and ring roots rebalanced (flow/eco_scan_clock.tcl)
source $root/flow/eco_scan_clock.tcl

# Slack moved by up to 7 ps on another routed block once the changed nets
# were routed, so setup and hold are repaired to 10 ps. Slew is repaired to
# 20% under the limit: the nets of the placement repair with 30 to 140
# loads read 3 to 4 times their placement estimate once routed (run 022).
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 8 -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]] || [lindex [dict get $places_before [$inst getName]] 1] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of the touched nets
# Only nets whose pins changed, or whose cells moved or were resized, lose
# their wires; every other wire stays as routed. Nets whose pins lost their
# access points in an earlier run of this stage (DRT-1231) are listed and
# lose their wires as well; the routing stage clears the list.
set stuck_file $build/5_2_eco_stuck_nets.txt
set stuck {}
if {[file exists $stuck_file]} {
    set file [open $stuck_file]
    set stuck [split [string trim [read $file]] "\n"]
    close $file
    utl::info FLW 35 "[llength $stuck] nets from $stuck_file lose their wires too."
}
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        # A resized cell's pins lie elsewhere, even where the cell stays
        if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            set moved 1
        }
    }
    if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins] || $name in $stuck} {
        lappend touched $net
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Kept wires of nets with a non-default rule
# The router reads the kept wires of the clock nets that carry a
# non-default rule as breaking that rule: on run 025's routed database,
# with nothing changed, its first iteration counted 1,524 violations by 90%
# of the die and stopped with DRT-1231 on an untouched scan enable pin;
# with the rules taken off the same nets it counted none (run 026). The
# sign-off's DRC deck and routing check pass those wires, and runs 022 and
# 023 found the same faults on them. So the kept nets leave their rule for
# the router's run, and get it back after it; a touched net keeps its rule
# and is drawn to it. New wires beside a kept clock wire keep the LEF's
# spacing from it, not the rule's.
set kept_rules {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        lappend kept_rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
utl::info FLW 30 "ECO touched [llength $touched] nets; every other wire is kept, [expr {[llength $kept_rules] / 2}] kept nets leave their non-default rule during routing."

# Router violations, from its own reports
proc count_violations {report} {
    if {![file readable $report]} {
        error "no router report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
utl::info FLW 32 "Routed database has [count_violations $build/reports/5_route_drc.rpt] violations before the ECO."

# A clean database keeps its wires as they are
if {[llength $touched] == 0} {
    foreach {net rule} $kept_rules {
        $net setNonDefaultRule $rule
    }
    utl::info FLW 36 "ECO changed nothing, so the routed wires stand."
    write_stage 5_2_eco
    exit
}

# Detailed routing of the touched nets
# The router leaves every net that kept its wires alone in its first three
# iterations; iteration 0 still visits the whole die.
set route_log $build/reports/5_2_eco_droute.txt
set route_args [list -output_drc $build/reports/5_2_eco_drc.rpt -drc_report_iter_step 1 -verbose 1]
set failed [catch {tee -file $route_log [list detailed_route {*}$route_args]} message]
report_router_peak
if {$failed} {
    if {$message ne "DRT-1231"} {
        error $message
    }
    # A pin beside a moved cell can lose its access point while its net
    # keeps its wires, and the router stops (DRT-1231). The router keeps the
    # wires that it has read, and a second router beside this one would
    # need its 40 GB again, so the stage lists those nets and stops. Its
    # next run takes their wires off as well.
    set file [open $route_log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set names {}
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "DRT-1231 names pin $pin, which is not in the block"
        }
        set name [[$iterm getNet] getName]
        if {$name in $stuck} {
            error "pin $pin of net $name has no access point, although the net had no wires"
        }
        if {$name ni $names} {
            lappend names $name
        }
    }
    if {$names eq {}} {
        error "DRT-1231 without a pin in $route_log"
    }
    set file [open $stuck_file a]
    puts $file [join $names "\n"]
    close $file
    utl::error FLW 33 "[llength $names] nets lost pin access with their wires kept ([join $names]). They are listed in $stuck_file, and the next run of this stage routes them again."
}
utl::info FLW 34 "ECO routing left [count_violations $build/reports/5_2_eco_drc.rpt] violations."
foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
}
global_connect

write_stage 5_2_eco

# Reports from the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner ss -group_path_count 10 > $build/reports/5_2_eco_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/5_2_eco_hold.txt
report_worst_slack -max > $build/reports/5_2_eco_summary.txt
report_worst_slack -min >> $build/reports/5_2_eco_summary.txt
report_tns >> $build/reports/5_2_eco_summary.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_2_eco_electrical.txt
tee -append -file $build/reports/5_2_eco_summary.txt {report_design_area}
