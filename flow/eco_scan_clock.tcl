# Scan clock to the core root from a select gate at its pin, on the routed
# database. Sourced by flow/eco.tcl after its cells are locked and before
# its repairs.
#
# Runs 025 and 027 missed scan_clk's insertion delay at SS (396.1 and
# 399.8 ps against 350), where core_clk met it on the same tree (342.5 and
# 343.7 ps). The difference lies ahead of the core root. On run 027's
# routed wires the scan_clk pin's BUFx4 drives the port wire through two
# BUFx6f repeaters, which the clock-tree stage's repair of long clock wires
# put in, to the core root's scan select gate (89.3 ps at SS), and the
# select gate, an AND2x2 of scan_clk and test_mode beside the mux, takes
# 18.7 ps more; core_clk reaches its own mux input in 42.1 ps. A BUFx16f at
# the pin driving the select gate over the whole wire (run 028) left the
# gate's input at 35 ps without the wire, about 350 ps in all once routed,
# no margin. Here the select gate itself moves next to the pin, as an
# AND2x4, takes scan_clk from the port and drives the core root's mux over
# the trunk: on placement wires at SS, 59.1 ps earlier at the latest core
# register than before (AND2x2: 39.9 ps, with a 96 ps slew at the mux; a
# probe on run 027's routed database). The pin's buffer and its repeaters
# keep the dfi and ring roots.
#
# The clock-tree probe of a similar change (run 028) went on through a new
# global route (run 029) that came out 32.8 ps worse in setup under
# core_clk, whose tree the change does not touch. On the routed database no
# other cell and no other wire changes, so the functional trees and their
# timing stay as routed.
#
# The dfi and ring trees hang on scan_clk too, and their scan delay chains
# (clock-tree stage) bring their mean register arrival to the core tree's
# under scan_clk. With the core tree earlier, those chains lose buffers
# until the means match again, or until a chain is empty. Each tree's
# arrivals below its mux are those of the routed wires, read from the
# routing stage's SPEF; the trunk net made here has no extracted wire and
# is timed with an estimate of its wire capacitance and no resistance,
# which the extraction after routing replaces.

set scan_db [ord::get_db]
set scan_dbu [$block getDbUnitsPerMicron]

# Arrival in ps at the slow corner
proc scan_rise_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Register clock pins of a tree below its mux, through buffers, inverters
# and clock gates
proc scan_tree_registers {root_net} {
    set registers {}
    set pending [list $root_net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm QN] ne "NULL"} {
                lappend registers $iterm
                continue
            }
            set output NULL
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
                dict set seen [[$output getNet] getName] 1
                lappend pending [$output getNet]
            }
        }
    }
    if {[llength $registers] == 0} {
        error "no registers on the tree of [$root_net getName]"
    }
    return $registers
}

proc scan_mean_arrival {registers} {
    set total 0.0
    foreach iterm $registers {
        set total [expr {$total + [scan_rise_arrival $iterm]}]
    }
    return [expr {$total / [llength $registers]}]
}

proc scan_latest_arrival {registers} {
    set latest -1e9
    foreach iterm $registers {
        set latest [expr {max($latest, [scan_rise_arrival $iterm])}]
    }
    return $latest
}

# The input of a cell that carries scan_clk, or NULL
proc scan_clock_input {inst} {
    set found NULL
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
        if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] scan_clk] >= 0} {
            if {$found ne "NULL"} {
                error "two scan_clk inputs on [$inst getName]"
            }
            set found $input
        }
    }
    return $found
}

# Wire capacitance of a net without extracted wires: the sum of the
# Manhattan distances from its driver to each load at the routed layers'
# 0.18 fF a micron (the SDC's unit is the fF). A sum over loads counts shared trunk twice, which the
# nets here, with one long branch each, hardly have.
proc scan_estimate_load {net} {
    global scan_dbu
    set driver [net_driver $net]
    lassign [$driver getAvgXY] found x0 y0
    set length 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set length [expr {$length + (abs($x - $x0) + abs($y - $y0)) / double($scan_dbu)}]
    }
    set_load [expr {$length * 0.18}] [get_nets [$net getName]]
    return $length
}

# Shift mode for the measurements: scan_clk alone through the muxes
set_case_analysis 1 [get_ports test_mode]

# The three roots and their trees
set scan_trees {}
foreach {tree clock_net} {core clk dfi dfi_clock ring ring_clock} {
    set net [$block findNet $clock_net]
    if {$net eq "NULL"} {
        error "no clock net $clock_net"
    }
    set mux [[net_driver $net] getInst]
    set mux_input [scan_clock_input $mux]
    if {$mux_input eq "NULL"} {
        error "no scan_clk input on the mux of $clock_net"
    }
    dict set scan_trees $tree [dict create net $net mux $mux input $mux_input registers [scan_tree_registers $net]]
}
foreach tree {core dfi ring} {
    set registers [dict get $scan_trees $tree registers]
    utl::info FLW 40 [format "Before the scan clock change, the %s tree's %d registers: mean %.1f ps, latest %.1f ps under scan_clk at SS." \
        $tree [llength $registers] [scan_mean_arrival $registers] [scan_latest_arrival $registers]]
}

# The core root's scan select gate, next to the pin
set scan_port_net [[$block findBTerm scan_clk] getNet]
set core_select_gate [[net_driver [[dict get $scan_trees core input] getNet]] getInst]
set core_scan_select [scan_clock_input $core_select_gate]
if {$core_scan_select eq "NULL"} {
    error "no scan_clk input on the core root's select gate [$core_select_gate getName]"
}
if {[$core_scan_select getNet] eq $scan_port_net} {
    utl::info FLW 41 "The core root's scan select gate [$core_select_gate getName] already takes scan_clk from the port."
} else {
    set old_net [$core_scan_select getNet]
    $core_scan_select disconnect
    $core_scan_select connect $scan_port_net
    $core_select_gate swapMaster [$scan_db findMaster AND2x4_ASAP7_75t_SL]
    $core_select_gate setPlacementStatus PLACED
    place_at_port $core_select_gate scan_clk
    # A repeater left without a load goes, and the net ahead of it with it
    while {[llength [$old_net getITerms]] == 1} {
        set repeater [[net_driver $old_net] getInst]
        if {![string match BUF* [[$repeater getMaster] getName]]} {
            break
        }
        set input_net [[$repeater findITerm A] getNet]
        utl::info FLW 42 "Removed repeater [$repeater getName], left without a load."
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }
    # The trunk from the gate to the mux is a new net, so that none of the
    # routing stage's parasitics, drawn for a wire of a micron, stays on it.
    set mux_input [dict get $scan_trees core input]
    set old_trunk [$mux_input getNet]
    set trunk [odb::dbNet_create $block scan_clk_core_trunk]
    $trunk setSigType CLOCK
    $mux_input disconnect
    [$core_select_gate findITerm Y] disconnect
    odb::dbNet_destroy $old_trunk
    [$core_select_gate findITerm Y] connect $trunk
    $mux_input connect $trunk
    set trunk_rule [$block findNonDefaultRule clock_trunk]
    if {$trunk_rule eq "NULL"} {
        error "no non-default rule clock_trunk in the database"
    }
    $trunk setNonDefaultRule $trunk_rule
    set length [scan_estimate_load $trunk]
    utl::info FLW 43 [format "The core root's scan select gate %s is an AND2x4 next to the scan_clk pin and drives the core root's mux over %.0f um." \
        [$core_select_gate getName] $length]
}

# Scan delay chains of the dfi and ring trees
# Each chain's buffers stand between the tree's scan select gate and its
# mux. The rounds take buffers off at the mux end, or add them there, by
# the measured delay of one buffer, until the tree's mean register arrival
# is within half a buffer of the core tree's.
set delay_master [$scan_db findMaster BUFx2_ASAP7_75t_SL]
proc scan_chain {tree} {
    global scan_trees
    set chain {}
    set net [[dict get $scan_trees $tree input] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match scan_delay_${tree}_* [[$driver getInst] getName]]} {
            break
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    # From the mux end
    return $chain
}

proc scan_chain_remove_last {tree} {
    global scan_trees
    set mux_input [dict get $scan_trees $tree input]
    set buffer [lindex [scan_chain $tree] 0]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    utl::info FLW 44 "Removed scan delay buffer [$buffer getName] of the $tree tree."
    odb::dbInst_destroy $buffer
    $mux_input disconnect
    if {[llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
    }
    $mux_input connect $input_net
}

proc scan_chain_add {tree} {
    global scan_trees block delay_master
    set mux_input [dict get $scan_trees $tree input]
    set mux [$mux_input getInst]
    set input_net [$mux_input getNet]
    set index 0
    while {[$block findInst scan_delay_${tree}_eco_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block $delay_master scan_delay_${tree}_eco_$index]
    set net [odb::dbNet_create $block scan_delay_${tree}_eco_net_$index]
    lassign [$mux getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $mux_input disconnect
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $mux_input connect $net
    utl::info FLW 45 "Added scan delay buffer [$buffer getName] to the $tree tree."
}

set core_mean [scan_mean_arrival [dict get $scan_trees core registers]]
foreach tree {dfi ring} {
    for {set round 1} {$round <= 12} {incr round} {
        set chain [scan_chain $tree]
        set mean [scan_mean_arrival [dict get $scan_trees $tree registers]]
        if {[llength $chain] > 0} {
            set buffer [lindex $chain 0]
            set step [expr {[scan_rise_arrival [$buffer findITerm Y]] - [scan_rise_arrival [$buffer findITerm A]]}]
        } else {
            set step 15.0
        }
        set step [expr {max(5.0, $step)}]
        set change [expr {round(($core_mean - $mean) / $step)}]
        puts [format "scan delay round %d: %s tree %.1f ps against core %.1f ps, %d buffers of %.1f ps, change %d" \
            $round $tree $mean $core_mean [llength $chain] $step $change]
        if {$change == 0} {
            break
        }
        if {$change < 0} {
            if {[llength $chain] == 0} {
                break
            }
            scan_chain_remove_last $tree
        } else {
            scan_chain_add $tree
        }
    }
}
foreach tree {core dfi ring} {
    set registers [dict get $scan_trees $tree registers]
    utl::info FLW 46 [format "After the scan clock change, the %s tree has %d scan delay buffers; its registers: mean %.1f ps, latest %.1f ps under scan_clk at SS." \
        $tree [llength [expr {$tree eq "core" ? {} : [scan_chain $tree]}]] [scan_mean_arrival $registers] [scan_latest_arrival $registers]]
}
unset_case_analysis [get_ports test_mode]
