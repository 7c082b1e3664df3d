# Clock trees, one for each functional clock from its mux, macros tapped early
# The database is saved as 4_1_cts; flow/cts_repair.tcl repairs hold on it.

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scan.tcl
open_stage 3_place
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock muxes next to their clock pins
# The functional clock reaches its mux over a port wire, and a mux placed
# near the centre of its registers left that wire long enough to miss the
# mux's input slew limit by up to 307 ps (run 004). Each mux goes to the
# core edge next to its functional clock pin, and the scan clock's shared
# gate next to the scan clock pin; detailed placement legalizes them.
proc place_next_to_port {inst port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 20 "Placed [$inst getName] ([[$inst getMaster] getName]) next to port $port_name."
}

foreach {clock_net port_name} {clk core_clk dfi_clock dfi_clk ring_clock ring_clk} {
    set net [$block findNet $clock_net]
    if {$net eq "NULL"} {
        error "no clock net $clock_net"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "clock net $clock_net has no driver"
    }
    place_next_to_port [$driver getInst] $port_name
}

# Select gates of their own for each mux
# Synthesis shares one inverter of test_mode and one AND of scan_clk and
# test_mode among the three muxes, whose long output wires then missed the
# muxes' input slew limit by up to 296 ps. Each mux gets its own copy of
# each shared gate beside it, so the long wires are the port nets, driven
# by the port buffers.
set copies 0
set shared_gates {}
foreach clock_net {clk dfi_clock ring_clock} {
    set mux [[net_driver [$block findNet $clock_net]] getInst]
    lassign [$mux getLocation] mux_x mux_y
    foreach input [$mux getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set shared_net [$input getNet]
        set shared [net_driver $shared_net]
        if {$shared eq "NULL" || [llength [$shared_net getITerms]] <= 2} {
            continue
        }
        set gate [$shared getInst]
        lappend shared_gates $gate
        set copy [odb::dbInst_create $block [$gate getMaster] [$mux getName]_[[$input getMTerm] getName]_select]
        foreach pin [$gate getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            }
        }
        set own_net [odb::dbNet_create $block [$copy getName]_out]
        [$copy findITerm [[$shared getMTerm] getName]] connect $own_net
        $input disconnect
        $input connect $own_net
        $copy setLocation $mux_x $mux_y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
# Shared gates left without a load go
foreach gate [lsort -unique $shared_gates] {
    set net ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "" && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        utl::info FLW 21 "Removed [$gate getName], whose muxes have copies of their own."
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
    }
}
utl::info FLW 22 "Gave the clock muxes $copies select gates of their own."
detailed_placement

# The test_mode port now reaches the select gates at three edges. Case
# analysis holds it in both modes, which hides it from repair, so we lift
# it here and its long wire gets its repeaters, as scan_en does at
# placement. Its slew at the select gates was up to 413 ps against 320
# without them (run 006).
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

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

# SLVT buffers: with LVT ones the mean register arrival of core_clk was
# 454 ps, with SLVT 408 ps, at the same skew (runs 005 and 006).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# Clock muxes back at their ports
# The tree builder moves each mux to the root of its tree, which left the
# core_clk port wire 108 um long: 46 ps on the port and 62 ps in the mux at
# SS (run 009). Each mux goes back next to its port, one size up in SLVT,
# and the long root wire gets repeaters.
set mux_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
foreach {clock_net port_name} {clk core_clk dfi_clock dfi_clk ring_clock ring_clk} {
    set mux [[net_driver [$block findNet $clock_net]] getInst]
    $mux swapMaster $mux_master
    place_next_to_port $mux $port_name
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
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
# A macro clock pin loads its net like 50 flops (25 fF), which slowed the
# registers on the leaf nets it was first hung on by up to 120 ps (run 004).
# Each macro clock pin therefore gets a tap buffer of its own next to it,
# whose input joins the net of its own ungated tree that brings the pin
# nearest its planned offset before the mean register arrival. Distance
# counts 1 ps a micron against a candidate, so the tap stays near the pin.
# The choice is corrected twice on the timed arrival at the pin.
set offset 20.0
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

proc mean_register_arrival {root_net} {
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
    return [expr {$total / $count}]
}

# Candidate nets of the ungated tree, with their driver's place and arrival
proc tap_candidates {root_net} {
    global dbu
    set candidates {}
    foreach net [tree_nets $root_net 0] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[string match macro_tap* [[$driver getInst] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        lappend candidates [list $net $x $y [rise_arrival $driver]]
    }
    return $candidates
}

proc best_tap {candidates x y wanted tried} {
    global dbu
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net driver_x driver_y arrival
        if {[lsearch -exact $tried [$net getName]] >= 0} {
            continue
        }
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set cost [expr {abs($arrival - $wanted) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no clock net left to tap at $x $y"
    }
    return $best
}

# Each tap is a dict: pin, root, buffer, target, input (its net's arrival),
# tried (net names), best (net and error of the best connection so far)
set taps {}
set number 0
foreach {iterm root_net} $macro_clocks {
    set target [expr {[mean_register_arrival $root_net] - $offset}]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $tap_master macro_tap_$number]
    set net [odb::dbNet_create $block macro_tap_net_$number]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # The tap buffer and its pin take about 40 ps, off its input's target.
    set candidate [best_tap [tap_candidates $root_net] $x $y [expr {$target - 40.0}] {}]
    [$buffer findITerm A] connect [lindex $candidate 0]
    lappend taps [dict create pin $iterm root $root_net buffer $buffer target $target \
        input [lindex $candidate 3] tried [list [[lindex $candidate 0] getName]] best {}]
    incr number
}
detailed_placement

# Each round times every tap, keeps the best connection so far and tries
# the candidate whose arrival makes up the error. The last round puts every
# tap back on its best connection.
set rounds 8
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set next {}
    foreach tap $taps {
        set iterm [dict get $tap pin]
        set buffer [dict get $tap buffer]
        set input_net [[$buffer findITerm A] getNet]
        set error [expr {[rise_arrival $iterm] - [dict get $tap target]}]
        puts [format "macro tap round %d: %s/%s on %s, %.0f ps from target" $round \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$input_net getName] $error]
        set best [dict get $tap best]
        if {$best eq "" || abs($error) < abs([lindex $best 1])} {
            dict set tap best [list $input_net $error]
            set best [dict get $tap best]
        }
        if {$round < $rounds && abs([lindex $best 1]) > 5.0} {
            lassign [$iterm getAvgXY] found x y
            set wanted [expr {[dict get $tap input] - $error}]
            set candidate [best_tap [tap_candidates [dict get $tap root]] $x $y $wanted [dict get $tap tried]]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [lindex $candidate 0]
            dict set tap input [lindex $candidate 3]
            dict lappend tap tried [[lindex $candidate 0] getName]
        } elseif {$input_net ne [lindex $best 0]} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [lindex $best 0]
        }
        lappend next $tap
    }
    set taps $next
}
estimate_parasitics -placement
foreach tap $taps {
    set iterm [dict get $tap pin]
    puts [format "macro tap: %s/%s on %s, %.0f ps from target" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[[dict get $tap buffer] findITerm A] getNet] getName] \
        [expr {[rise_arrival $iterm] - [dict get $tap target]}]]
}

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
report_clock_skew > $build/reports/4_1_cts_skew.txt
report_clock_latency > $build/reports/4_1_cts_latency.txt
report_checks -path_delay max -corner ss -group_path_count 10 > $build/reports/4_1_cts_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/4_1_cts_hold.txt
report_tns > $build/reports/4_1_cts_summary.txt
report_wns >> $build/reports/4_1_cts_summary.txt
report_worst_slack -max >> $build/reports/4_1_cts_summary.txt
report_worst_slack -min >> $build/reports/4_1_cts_summary.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/4_1_cts_electrical.txt
tee -append -file $build/reports/4_1_cts_summary.txt {report_design_area}
write_stage 4_1_cts
