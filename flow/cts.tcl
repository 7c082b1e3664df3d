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

# Clock gates by their registers
# An ICGx1 in RVT took 32 ps at SS and drove a subtree of two levels, 51 ps,
# which set the insertion delay of core_clk (run 012). Each gate becomes an
# ICGx3 in SLVT. A gate whose registers span up to 40 um (half perimeter)
# moves to their middle. One whose registers spread further (up to 130 um
# for the CAM's gates) is split on a 40 um grid into copies on the same
# enable, each in the middle of its own registers, so that no gated branch
# needs repeaters.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set square [expr {40 * $dbu}]
set moved 0
set copies 0
set joined 0
set farthest_join 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *_part* [$inst getName]]} {
        continue
    }
    $inst swapMaster $gate_master
    set gated_net [[$inst findITerm GCLK] getNet]
    set members {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend members [list $iterm $x $y]
        }
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups {}
    foreach member $members {
        if {$spread <= $square} {
            dict lappend groups all $member
        } else {
            dict lappend groups [expr {[lindex $member 1] / $square}],[expr {[lindex $member 2] / $square}] $member
        }
    }

    # A register alone in its square joins the nearest group of its gate.
    # The tree builder skips a gated net of one sink and balances such a copy
    # against the two-level subtrees of the others with two or three delay
    # buffers, which stay when those subtrees lose their root buffer further
    # on. In run 021 the lone copies held the latest gated registers, up to
    # 366 ps at SS on placement wires against 358 ps for all the others.
    foreach cell [dict keys $groups] {
        if {[dict size $groups] == 1 || [llength [dict get $groups $cell]] != 1} {
            continue
        }
        set lone [lindex [dict get $groups $cell] 0]
        dict unset groups $cell
        set nearest ""
        set nearest_distance 0
        dict for {other others} $groups {
            set total_x 0
            set total_y 0
            foreach member $others {
                incr total_x [lindex $member 1]
                incr total_y [lindex $member 2]
            }
            set distance [expr {abs($total_x / [llength $others] - [lindex $lone 1]) \
                + abs($total_y / [llength $others] - [lindex $lone 2])}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        dict lappend groups $nearest $lone
        incr joined
        set farthest_join [expr {max($farthest_join, $nearest_distance)}]
    }

    set part 0
    dict for {cell members} $groups {
        set total_x 0
        set total_y 0
        foreach member $members {
            incr total_x [lindex $member 1]
            incr total_y [lindex $member 2]
        }
        if {$part == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $gate_master [$inst getName]_part$part]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set part_net [odb::dbNet_create $block [$gated_net getName]_part$part]
            [$gate findITerm GCLK] connect $part_net
            foreach member $members {
                [lindex $member 0] disconnect
                [lindex $member 0] connect $part_net
            }
            incr copies
        }
        $gate setLocation [expr {$total_x / [llength $members]}] [expr {$total_y / [llength $members]}]
        $gate setPlacementStatus PLACED
        incr part
    }
    incr moved
}
detailed_placement
utl::info FLW 23 "Moved $moved clock gates to their registers as [$gate_master getName], with $copies copies and $joined lone registers joined to a neighbouring group, up to [format %.1f [expr {$farthest_join / double($dbu)}]] um from its middle."

# Each enable now reaches its gates where their registers are, and unbuffered
# it slowed to 520 ps at some of them.
estimate_parasitics -placement
repair_design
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

# Clock cells in SLVT
# Repair picks repeaters in any flavour, and synthesis put the select gates
# in RVT. On the scan_clk path a BUFx16f in RVT took 61 ps and the AND2 36 ps
# at SS. Every buffer, inverter, select gate and mux on a clock path from a
# clock pin becomes its SLVT twin.
proc clock_cells_in_slvt {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    set seen {}
    set pending {}
    foreach port_name {core_clk dfi_clk ring_clk scan_clk} {
        lappend pending [[$block findBTerm $port_name] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|AND2|AO21|ICG)} $master_name] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> cell]} {
                set twin [$db findMaster ${cell}_ASAP7_75t_SL]
                if {$twin ne "NULL"} {
                    $inst swapMaster $twin
                    incr swapped
                }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    utl::info FLW 29 "Swapped $swapped clock cells to SLVT."
}

# Clock muxes at the roots of their trees
# The tree builder puts each mux at the root of its tree. Left there, the
# functional port wire is as long as before, but scan_clk, whose pin is on
# the south edge, reaches the core root in 78 um instead of 285 um through
# the core_clk pin. The select gates follow their mux, and the port wires
# get repeaters.
set mux_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
foreach clock_net {clk dfi_clock ring_clock} {
    set mux [[net_driver [$block findNet $clock_net]] getInst]
    $mux swapMaster $mux_master
    lassign [$mux getLocation] mux_x mux_y
    foreach input [$mux getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$input getNet]]
        if {$driver ne "NULL"} {
            [$driver getInst] setLocation $mux_x $mux_y
            [$driver getInst] setPlacementStatus PLACED
        }
    }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port wires get repeaters every 60 um
# repair_clock_nets would split every clock net over 60 um, tree nets too.
# In run 039 it put a BUFx16f at the driver of three level-five tree nets,
# which the tree builder had sized without one, and on the second call two
# more in series at the same spot: ten leaf buffers arrived 63 ps late and
# the core_clk skew at SS rose to 104 ps. Only the port wires are repaired:
# the port's net and the nets behind the buffers on it, up to the first
# gate. scan_clk has an input buffer at its pin, and its wire to the three
# select gates starts behind it.
proc repair_port_wires {port_names} {
    global block
    foreach port_name $port_names {
        set pending [list [[$block findBTerm $port_name] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            rsz::repair_net_cmd [sta::find_net [$net getName]] 60e-6 0.0 0.0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
    }
}
repair_port_wires {core_clk dfi_clk ring_clk}
clock_cells_in_slvt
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

# Mean register arrival on a tree, gated registers included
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

# Shorter branches behind the clock gates
# The tree builder gives every gated net a root buffer above its leaf
# buffers, two levels even for 11 registers, and then delays the root of the
# ungated registers to match, with three buffers or 62 ps at SS (run 012).
# Each gate, an ICGx3 by now, drives its leaf buffers itself.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    set buffered_net [[$buffer findITerm Y] getNet]
    foreach iterm [$buffered_net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $gated_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered_net
    incr bypassed
}
# The root buffers are found by the tree builder's name for them, so a
# builder that names them otherwise would leave every one in place.
if {$bypassed == 0} {
    error "no gated subtree has a root buffer named clkbuf_0_*"
}
utl::info FLW 27 "Removed the root buffers of $bypassed gated subtrees."

# Register arrivals on a tree, ungated and behind the clock gates
proc register_arrivals {root_net} {
    set ungated_nets [tree_nets $root_net 0]
    set ungated {}
    set gated {}
    foreach net [tree_nets $root_net 1] {
        set behind_gate [expr {[lsearch -exact $ungated_nets $net] < 0}]
        foreach load [$net getITerms] {
            if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] findMTerm QN] ne "NULL"} {
                if {$behind_gate} {
                    lappend gated [rise_arrival $load]
                } else {
                    lappend ungated [rise_arrival $load]
                }
            }
        }
    }
    return [list $ungated $gated]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Delay buffers ahead of the ungated registers
# A delay buffer goes when taking it out lowers the latest register arrival
# of the tree without widening the spread, judged on the extremes that the
# insertion and skew limits apply to. A rule on the two means with a 10 ps
# margin kept a 24 ps buffer in run 021, where the ungated registers were
# 9 ps later on average on placement wires and 15 ps routed, and held the
# latest arrival, 35 ps after the latest gated register routed.
#
# Registers on branch nets come first. The tree builder can leave a
# register on a net above the leaf level, and in run 040 one flop on
# clknet_5_2_0_clk_regs arrived 25 ps before every other ungated register.
# That lone sink kept the 26 ps delay buffer ahead of the ungated root,
# since taking the buffer out would have widened the spread by that one
# register, and left the ungated registers 24.8 ps later than the gated
# ones on average. Each such register moves to the nearest leaf buffer of
# its own branch.
set moved 0
foreach regs_root [$block getInsts] {
    if {![string match clkbuf_regs_0_* [$regs_root getName]]} {
        continue
    }
    foreach net [tree_nets [[$regs_root findITerm Y] getNet] 0] {
        set registers {}
        set leaves {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm QN] ne "NULL"} {
                lappend registers $iterm
            } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
                lappend leaves $inst
            }
        }
        if {[llength $registers] == 0 || [llength $leaves] == 0} {
            continue
        }
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set nearest ""
            set nearest_distance 0
            foreach leaf $leaves {
                lassign [$leaf getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $leaf
                    set nearest_distance $distance
                }
            }
            $iterm disconnect
            $iterm connect [[$nearest findITerm Y] getNet]
            incr moved
        }
    }
}
utl::info FLW 70 "Moved $moved registers from branch nets of the ungated trees to leaf nets."

estimate_parasitics -placement
set regs_roots 0
foreach regs_root [$block getInsts] {
    if {![string match clkbuf_regs_0_* [$regs_root getName]]} {
        continue
    }
    incr regs_roots
    set root_net [[$regs_root findITerm A] getNet]
    while {[string match BUF* [[[[net_driver $root_net] getInst] getMaster] getName]]} {
        set root_net [[[[net_driver $root_net] getInst] findITerm A] getNet]
    }
    set removed 0
    while {1} {
        lassign [register_arrivals $root_net] ungated gated
        set delay [[net_driver [[$regs_root findITerm A] getNet]] getInst]
        if {[llength $gated] == 0 || ![string match delaybuf_* [$delay getName]]} {
            break
        }
        set ungated_first [tcl::mathfunc::min {*}$ungated]
        set ungated_last [tcl::mathfunc::max {*}$ungated]
        set gated_first [tcl::mathfunc::min {*}$gated]
        set gated_last [tcl::mathfunc::max {*}$gated]
        set step [expr {[rise_arrival [$delay findITerm Y]] - [rise_arrival [$delay findITerm A]]}]
        set latest [expr {max($ungated_last, $gated_last)}]
        set spread [expr {$latest - min($ungated_first, $gated_first)}]
        set latest_without [expr {max($ungated_last - $step, $gated_last)}]
        set spread_without [expr {$latest_without - min($ungated_first - $step, $gated_first)}]
        if {$latest_without >= $latest || $spread_without > $spread} {
            break
        }
        set input_net [[$delay findITerm A] getNet]
        set output_net [[$delay findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output_net
        incr removed
        estimate_parasitics -placement
    }
    if {[llength $gated] == 0} {
        continue
    }
    utl::info FLW 28 [format "Removed %d delay buffers ahead of %s: ungated registers %.1f to %.1f ps, gated ones %.1f to %.1f ps, ungated %.1f ps later on average." \
        $removed [$regs_root getName] [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated] \
        [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] [expr {[mean_of $ungated] - [mean_of $gated]}]]
}
if {$regs_roots == 0} {
    error "no register tree root named clkbuf_regs_0_*"
}
detailed_placement
estimate_parasitics -placement

# Scan side of the dfi and ring muxes
# Under scan_clk the three trees hang on one clock, and the ring tree arrived
# up to 354 ps before the core tree at SS, which broke hold on the paths
# between them in shift mode (run 012). A chain of buffers between the scan
# select gate of each short tree and its mux brings the tree's mean register
# arrival under scan_clk to the core tree's. The chain is in SLVT like the
# tree, so that it scales with the corner as the tree does.
read_sdc $root/constraints/flow.sdc
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan_clk port wire to the three roots
repair_port_wires scan_clk
clock_cells_in_slvt
detailed_placement
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

# Rebuilds the chain ahead of one mux input with the given number of buffers
proc set_scan_delay {mux_input tree count} {
    global block delay_master
    set mux [$mux_input getInst]
    set source_net [$mux_input getNet]
    while {[string match scan_delay_${tree}_* [[[net_driver $source_net] getInst] getName]]} {
        set buffer [[net_driver $source_net] getInst]
        set source_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$output_net getITerms]] <= 1} {
            odb::dbNet_destroy $output_net
        }
    }
    $mux_input disconnect
    lassign [$mux getLocation] x y
    set net $source_net
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $delay_master scan_delay_${tree}_$index]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_delay_${tree}_net_$index]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $mux_input connect $net
}

# Scan input of each short tree's mux
set scan_inputs {}
foreach {tree clock_net} {dfi dfi_clock ring ring_clock} {
    set mux [[net_driver [$block findNet $clock_net]] getInst]
    foreach input [$mux getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$mux getName]/[[$input getMTerm] getName]]
        if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] scan_clk] >= 0} {
            dict set scan_inputs $tree [list $input $clock_net 0]
        }
    }
    if {![dict exists $scan_inputs $tree]} {
        error "no scan_clk input on the mux of $clock_net"
    }
}

# Three rounds: the first guesses 20 ps a buffer, the next two use the delay measured
set core_mean [mean_register_arrival [$block findNet clk]]
foreach round {1 2 3} {
    dict for {tree entry} $scan_inputs {
        lassign $entry input clock_net count
        set mean [mean_register_arrival [$block findNet $clock_net]]
        if {$round == 1} {
            set step 20.0
            dict set scan_inputs $tree [list $input $clock_net $count $mean]
        } else {
            set first_mean [lindex $entry 3]
            set step [expr {$count > 0 ? max(5.0, ($mean - $first_mean) / $count) : 20.0}]
        }
        set wanted [expr {max(0, $count + round(($core_mean - $mean) / $step))}]
        puts [format "scan delay round %d: %s tree %.1f ps against core %.1f ps, %d buffers, next %d" \
            $round $tree $mean $core_mean $count $wanted]
        set_scan_delay $input $tree $wanted
        dict set scan_inputs $tree [lreplace [dict get $scan_inputs $tree] 2 2 $wanted]
    }
    detailed_placement
    estimate_parasitics -placement
}
dict for {tree entry} $scan_inputs {
    lassign $entry input clock_net count
    set mean [mean_register_arrival [$block findNet $clock_net]]
    utl::info FLW 25 [format "The %s tree has %d scan delay buffers, mean arrival %.1f ps under scan_clk against %.1f ps on the core tree." $tree $count $mean $core_mean]
}
unset_case_analysis [get_ports test_mode]

# Repeater at the core_clk pin
# Repair put one repeater halfway along the 107 um from the core_clk pin to
# its mux, which left the pin's modelled BUFx4 driving 57 um of wire: 61 ps
# at SS to the repeater's output and 102 ps to the mux output, against 70 ps
# in the budget for the segment. A BUFx16f beside the pin drives the whole
# wire instead. It goes in after the last repair of the port wires, which
# would split the wire again.
set port_loads [[[$block findBTerm core_clk] getNet] getITerms]
set port_repeater [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_repeater getMaster] getName]]} {
    error "the core_clk pin drives no single repeater"
}
$port_repeater swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
place_next_to_port $port_repeater core_clk
detailed_placement

# The taps are set on functional timing
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Trunk wires
# The long nets from each clock pin to the first branches of its tree get
# double width and spacing on M6 and M7, where the router has room (M7 was
# 3.8% used in run 012), and double spacing below, as the tree builder gives
# its roots. We count four buffer, select or mux stages from each pin and
# take the nets over 20 um.
create_ndr -name clock_trunk \
    -width {M6:M7 0.064} \
    -spacing {M2:M5 0.048 M6:M7 0.064}
set trunk_ndr [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach port_name {core_clk dfi_clk ring_clk scan_clk} {
    set level [list [[$block findBTerm $port_name] getNet]]
    for {set stage 0} {$stage < 4} {incr stage} {
        set next {}
        foreach net $level {
            set box [$net getTermBBox]
            if {[$box dx] + [$box dy] > 20 * $dbu && [lsearch -exact $trunk_nets $net] < 0} {
                lappend trunk_nets $net
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|AND2|AO21)} [[[$iterm getInst] getMaster] getName]]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set level $next
    }
}
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_ndr
}
utl::info FLW 26 "Gave [llength $trunk_nets] clock trunk nets the rule clock_trunk."

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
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
