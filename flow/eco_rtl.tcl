# Functional ECO of run 038: the starvation mend of commit dd8034e on run
# 037's routed database
#
# This stage and flow/layout_rtl.patch run at commit 17a7dc4 (make eco-rtl
# there). Later layouts are synthesised from rtl/ and use neither.
#
# Both starvation counts of the lookup path stay at 15 while reads want
# their bank (rtl/wct_replay.v, g_bank_wait, and rtl/wct_hazard.v,
# g_starve, at dd8034e). The layout was synthesised without that change
# (flow/layout_rtl.patch), where a count at 15 fell to 0 on a path read or
# a cycle without inserts. Each count flop's input becomes
# D | (full & want), with full the count at 15 (a NOR4 of the flops' QN)
# and want the bank's read_want with the core reset, a net that both
# counts already share. The sign-off proves the result equal to rtl/.

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/router_peak.tcl
source $root/flow/eco_route.tcl
open_stage 5_5_hold
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

eco_snapshot

# Want nets of run 037's database, one for each bank
# Bank 4 has read_want and the reset on separate nets, so it gets an AND2.
set want_nets {
    0 _095917_
    1 _096027_
    2 _096135_
    3 _096188_
    5 _096371_
    6 _096423_
    7 _096469_
}
set want_parts {4 {_096267_ net5789}}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the routed database"
    }
    return $net
}

proc add_cell {master name inst_near} {
    global block db
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "cannot add $name ($master)"
    }
    lassign [$inst_near getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# Want of each bank
set want {}
foreach {bank name} $want_nets {
    dict set want $bank [find_net $name]
}
foreach {bank parts} $want_parts {
    lassign $parts read_name reset_name
    set near [[[find_net $read_name] getFirstOutput] getInst]
    set gate [add_cell AND2x2_ASAP7_75t_R eco_want_$bank $near]
    set net [odb::dbNet_create $block eco_want_${bank}_net]
    connect $gate A [find_net $read_name]
    connect $gate B [find_net $reset_name]
    connect $gate Y $net
    dict set want $bank $net
}

# Count flops of each bank, named as the database escapes them
set counts {
    replay {u_hazard.u_replay.g_bank_wait\[%d\].bank_wait\[%d\]$_SDFFE_PN0N_}
    insert {u_hazard.g_starve\[%d\].lost\[%d\]$_SDFFE_PN0P_}
}
set added 0
foreach {unit pattern} $counts {
    for {set bank 0} {$bank < 8} {incr bank} {
        set flops {}
        for {set bit 0} {$bit < 4} {incr bit} {
            set name [format $pattern $bank $bit]
            set flop [$block findInst $name]
            if {$flop eq "NULL"} {
                error "no count flop $name"
            }
            if {![string match SDFH* [[$flop getMaster] getName]]} {
                error "$name is a [[$flop getMaster] getName], not a scan flop"
            }
            lappend flops $flop
        }

        # Count at 15
        set full [add_cell NOR4xp25_ASAP7_75t_R eco_${unit}_full_$bank [lindex $flops 0]]
        set full_net [odb::dbNet_create $block eco_${unit}_full_${bank}_net]
        foreach flop $flops pin {A B C D} {
            connect $full $pin [[$flop findITerm QN] getNet]
        }
        connect $full Y $full_net
        incr added

        # Hold at 15 while reads want the bank
        foreach flop $flops bit {0 1 2 3} {
            set d_pin [$flop findITerm D]
            set old_net [$d_pin getNet]
            $d_pin disconnect
            set gate [add_cell AO21x1_ASAP7_75t_R eco_${unit}_hold_${bank}_$bit $flop]
            set new_net [odb::dbNet_create $block eco_${unit}_hold_${bank}_${bit}_net]
            connect $gate A1 $full_net
            connect $gate A2 [dict get $want $bank]
            connect $gate B $old_net
            connect $gate Y $new_net
            $d_pin connect $new_net
            incr added
        }
    }
}
utl::info FLW 70 "The starvation mend added [expr {$added + [dict size $want_parts]}] cells."

eco_legalise
eco_route 5_6_rtl
write_stage 5_6_rtl
