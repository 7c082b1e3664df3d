# Last repairs on the routed database: trunk wire width, a driver for the
# north-west macro taps, and slew
#
# The threshold-swap stage keeps every wire, so this stage starts from its
# database and from the ECO's parasitics. Each repair below changes only
# the cells and nets that it names; every other wire stays as routed.
# Hold is repaired in the next stage (flow/eco_hold.tcl), on parasitics
# extracted from this stage's wires: the routed parasitics of a net whose
# pins change still hold its old wire, and in run 037's first start they
# kept clkbuf_4_5__f_clk's wire to the taps, so that the registers under it
# looked later than they are, and sign-off found three hold misses (-0.46
# ps at worst) that a repair in this stage had not seen. Placement
# estimates for the whole design read 182 endpoints under 5 ps of hold,
# against one on the routed parasitics.

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/router_peak.tcl
source $root/flow/eco_route.tcl
open_stage 5_3_vt
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner ss $build/5_2_eco.spef
read_spef -corner ff $build/5_2_eco.spef
tee -file $build/reports/5_4_fix_before.txt {report_worst_slack -max}
tee -append -file $build/reports/5_4_fix_before.txt {report_worst_slack -min}
foreach corner {ss ff} {
    tee -append -file $build/reports/5_4_fix_before.txt [list report_check_types -max_slew -max_capacitance -violators -corner $corner]
}
eco_snapshot

# Centre of a pin's cell
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trunk wire width
# The rule clock_trunk of the tree stage (flow/cts.tcl) draws M6 and M7 at
# 0.064 um, twice the layers' minimum width. The deck's M6.W.3 and M7.W.3
# forbid a width that is an even multiple of the minimum, and the layers'
# width table allows 0.032, 0.16 and wider steps only. Two nets carry such
# wires (run 035: about 1.5 um on M6 and 80 um on M7). The rule's width on
# those layers is set to the minimum in place: each wire keeps its centre
# line, so its spacing to every neighbour only grows, and its vias then
# match its width as the deck's AUX rules ask. The rule keeps its double
# spacing.
set narrowed 0
foreach rule [$block getNonDefaultRules] {
    foreach layer_name {M6 M7} {
        set layer [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set width [$layer_rule getWidth]
        set minimum [$layer getWidth]
        if {$width % (2 * $minimum) == 0} {
            $layer_rule setWidth $minimum
            incr narrowed
            utl::info FLW 60 "Rule [$rule getName] on $layer_name narrowed from [expr {double($width) / $dbu}] to [expr {double($minimum) / $dbu}] um."
        }
    }
}

# Macro taps of hazard banks 0 to 3
# The plan clocks every macro pin 20 ps before its clock's mean register
# arrival, within 15 ps at SS and FF. The eight tap buffers of banks 0 to 3
# (rclk and wclk) stand beside their macros in the north-west, 40 to 100 um
# from any tree buffer. A tap on a long, loaded wire arrives mostly by wire
# delay, which does not scale with the corner, and the tree stage picks
# taps on SS arrivals alone. Run 035 measured its taps 11.5 to 18.1 ps early
# at SS but -1.9 to 4.7 ps at FF, and run 039 banks 0 and 2 at 0.7 and 4.4
# ps at FF (12.6 and 16.5 at SS), on the one tree buffer of its four that
# drove 12 loads over 70 um.
#
# The taps of a tree buffer get a driver of their own, fed from that
# buffer's input, when one of them reads under 8 ps early at FF on the
# ECO's wires: the plan's floor of 5 ps and 3 ps for the difference
# between the ECO's extraction and the sign-off's. The offsets come from
# scripts/measure_clocks.tcl on this stage's input, run just before it
# (mk/flow.mk). The driver is a BUFx12f in RVT, 7.7 um west and 3.6 um
# south of the taps' centre. Run 037 placed a BUFx16f in SLVT there, chosen
# on placement estimates, and on the extracted wires it took the taps from
# -1.9 to 4.7 ps early at FF and 11.5 to 18.1 at SS to 17.5 to 20.7 and
# 35.8 to 38.7, over the window at SS. Timed on the same database and SPEF
# with each other master (one corner a session), the BUFx12f in RVT gave
# 12.3 to 14.9 ps at FF and 19.2 to 21.7 at SS, in the middle of the window
# and level with the other ten macros.
#
# The tree buffers and the taps get new names with every clock tree, so
# they are found from the macros: each bank's rclk and wclk pin, the tap
# buffer that drives it alone, and the tree buffer that drives the taps.
proc hazard_bank_macro {bank} {
    global macro_masters
    set wanted "u_hazard.g_bank\[$bank\].u_bank.u_sram.u_macro"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] in $macro_masters
            && [string map {/ . \\ {}} [$inst getName]] eq $wanted} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros named $wanted, not one"
    }
    return [lindex $found 0]
}

proc only_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        error "net [$net getName] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports, not one cell driver"
    }
    return [lindex $drivers 0]
}

# FF offsets of the bank macros' pins
set offsets_file $build/reports/5_4_fix_offsets_FF.txt
set ff_offset [dict create]
set file [open $offsets_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^FIGURE offset_ps/u_hazard\.g_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro/(rclk|wclk)/func/ff (-?[0-9.]+)$} $line -> bank pin_name value]} {
        dict set ff_offset $bank/$pin_name $value
    }
}
close $file
set tap_offset 8.0

# Taps by tree buffer
set groups [dict create]
foreach bank {0 1 2 3} {
    set macro [hazard_bank_macro $bank]
    foreach pin_name {rclk wclk} {
        set pin [$macro findITerm $pin_name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            error "[$macro getName]/$pin_name has no clock net"
        }
        if {![dict exists $ff_offset $bank/$pin_name]} {
            error "$offsets_file has no FF offset for bank $bank $pin_name"
        }
        set tap [[only_driver [$pin getNet]] getInst]
        if {![string match BUF* [[$tap getMaster] getName]] || [llength [[$pin getNet] getITerms]] != 2} {
            error "[$macro getName]/$pin_name is not driven alone by a tap buffer: [[$tap getMaster] getName] [$tap getName] drives [expr {[llength [[$pin getNet] getITerms]] - 1}] pins"
        }
        set source [[only_driver [[$tap findITerm A] getNet]] getInst]
        if {![string match BUF* [[$source getMaster] getName]]} {
            error "the tap of bank $bank $pin_name hangs on [$source getName], a [[$source getMaster] getName], not a tree buffer"
        }
        dict lappend groups [$source getName] [list [$tap findITerm A] $bank/$pin_name [dict get $ff_offset $bank/$pin_name]]
    }
}

set tap_master [$db findMaster BUFx12f_ASAP7_75t_R]
set tap_drivers 0
dict for {source_name members} $groups {
    set tap_source [$block findInst $source_name]
    set tap_clocked [lsort [lmap member $members {lindex $member 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    if {$earliest >= $tap_offset} {
        utl::info FLW 68 [format "The macro taps of %s on %s read %.1f ps early or more at FF and keep their wire." \
            [join $tap_clocked {, }] $source_name $earliest]
        continue
    }

    # No other macro on the tree buffer
    # Every macro clock pin that the tree buffer's loads drive must be in
    # the group, or the move would leave other macros on the old wire.
    set source_clocked {}
    foreach iterm [[[$tap_source findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$output getNet] getITerms] {
                set sink_pin [[$sink getMTerm] getName]
                if {![[[$sink getInst] getMaster] isBlock] || $sink_pin ni {clk rclk wclk}} {
                    continue
                }
                set sink_name [string map {/ . \\ {}} [[$sink getInst] getName]]
                if {[regexp {^u_hazard\.g_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$} $sink_name -> bank]} {
                    lappend source_clocked "$bank/$sink_pin"
                } else {
                    lappend source_clocked "$sink_name/$sink_pin"
                }
            }
        }
    }
    if {[lsort $source_clocked] ne $tap_clocked} {
        error "the taps on $source_name clock [join [lsort $source_clocked] {, }], not [join $tap_clocked {, }] alone"
    }

    # Driver beside the taps, rounded to the micron as it was measured
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign [iterm_xy [lindex $member 0]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set tap_x [expr {$sum_x / [llength $members]}]
    set tap_y [expr {$sum_y / [llength $members]}]
    set tap_driver [odb::dbInst_create $block $tap_master macro_tap_driver_$tap_drivers]
    $tap_driver setLocation [expr {round($tap_x / double($dbu) - 7.7) * $dbu}] [expr {round($tap_y / double($dbu) - 3.6) * $dbu}]
    $tap_driver setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block macro_tap_driver_${tap_drivers}_net]
    $tap_net setSigType CLOCK
    [$tap_driver findITerm A] connect [[$tap_source findITerm A] getNet]
    [$tap_driver findITerm Y] connect $tap_net
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    lassign [$tap_driver getLocation] driver_x driver_y
    utl::info FLW 67 [format "The macro taps of %s (%.1f ps early at FF) moved from %s to macro_tap_driver_%d at (%.3f, %.3f) um." \
        [join $tap_clocked {, }] $earliest $source_name $tap_drivers [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
    incr tap_drivers
}
utl::info FLW 69 "$tap_drivers tap drivers for the macros of banks 0 to 3."

# Slew: a net over the limit at either corner gets clones of its driver
# Run 035's one such net (99 loads of one BUFx24, spread over 28 um) read
# 350 ps at its far pins at FF, from its routed wire, and lies on the
# worst setup path. Its loads are split into groups of at most 25 by
# location, and each group after the one nearest the driver gets its own
# BUFx12f of the driver's flavour, fed from the driver's input and placed
# at the group's centre. No stage is added to any path.
proc over_slew_nets {} {
    global block build
    set nets {}
    foreach corner {ss ff} {
        set report $build/reports/5_4_fix_slew_$corner.txt
        tee -quiet -file $report [list report_check_types -max_slew -violators -corner $corner]
        set file [open $report]
        set text [read $file]
        close $file
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "slew report names pin $pin, which is not in the block"
                }
                set net [$iterm getNet]
                if {$net ni $nets} {
                    lappend nets $net
                }
            } elseif {[regexp {VIOLATED} $line]} {
                error "unparsed slew report line: $line"
            }
        }
    }
    return $nets
}

# Split a list of loads into n groups of nearly equal size, cutting each
# group along its wider side
proc split_loads {loads n} {
    if {$n <= 1} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [iterm_xy $iterm] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set first [expr {$n / 2}]
    set cut [expr {([llength $sorted] * $first + $n - 1) / $n}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_loads [lrange $sorted $cut end] [expr {$n - $first}]]]
}

set clone_count 0
foreach net [over_slew_nets] {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        error "net [$net getName] over the slew limit has no cell driver or reaches a port"
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {![regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
        error "net [$net getName] over the slew limit is driven by $master_name, not a buffer"
    }
    set input_net [[$driver_inst findITerm A] getNet]
    set clone_master [$db findMaster BUFx12f_ASAP7_75t_$flavour]
    set groups [split_loads $loads [expr {([llength $loads] + 24) / 25}]]
    # The group nearest the driver keeps it
    lassign [iterm_xy $driver] dx dy
    set best 0
    set best_distance -1
    for {set g 0} {$g < [llength $groups]} {incr g} {
        set sx 0
        set sy 0
        foreach iterm [lindex $groups $g] {
            lassign [iterm_xy $iterm] x y
            incr sx $x
            incr sy $y
        }
        set count [llength [lindex $groups $g]]
        set centre($g) [list [expr {$sx / $count}] [expr {$sy / $count}]]
        set distance [expr {abs([lindex $centre($g) 0] - $dx) + abs([lindex $centre($g) 1] - $dy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $g
            set best_distance $distance
        }
    }
    for {set g 0} {$g < [llength $groups]} {incr g} {
        if {$g == $best} {
            continue
        }
        incr clone_count
        set name "slew_clone_$clone_count"
        set clone [odb::dbInst_create $block $clone_master $name]
        lassign $centre($g) x y
        $clone setLocation [expr {$x - [$clone_master getWidth] / 2}] $y
        $clone setPlacementStatus PLACED
        set clone_net [odb::dbNet_create $block "${name}_net"]
        [$clone findITerm A] connect $input_net
        [$clone findITerm Y] connect $clone_net
        foreach iterm [lindex $groups $g] {
            $iterm disconnect
            $iterm connect $clone_net
        }
    }
    utl::info FLW 61 "Net [$net getName] ([llength $loads] loads of $master_name [$driver_inst getName]) split into [llength $groups] groups."
}
utl::info FLW 62 "$clone_count driver clones for slew."
global_connect

eco_legalise
eco_route 5_4_fix
write_stage 5_4_fix
