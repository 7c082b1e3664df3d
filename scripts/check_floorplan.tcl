# Floorplan and scan check of the placed wct (openroad -exit scripts/check_floorplan.tcl)

source [file join [file dirname [info script]] .. flow setup.tcl]
set placed $build/3_place.odb
if {[info exists ::env(WCT_CHECK_DB)]} {
    set placed $::env(WCT_CHECK_DB)
}
set floorplan [file join [file dirname $placed] 2_floorplan.odb]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cell_areas {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Routing layers of the flow
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low_layer high_layer
check {$high_layer <= 7} "signal routing layers $signal_layers end at M7 or below"
regexp {^M(\d+)-M(\d+)$} $clock_layers -> low_layer high_layer
check {$high_layer <= 7} "clock routing layers $clock_layers end at M7 or below"

# Start utilization, from the floorplan database
# The specification's 56% holds unless signoff/pending lists the miss, and
# then the figure listed there holds, so that any growth fails.
set start_limit 56.0
set pending_file [file join $root signoff pending]
if {[info exists ::env(WCT_PENDING)]} {
    set pending_file $::env(WCT_PENDING)
}
set listed ""
if {![file exists $pending_file]} {
    check 0 "pending list $pending_file exists"
} else {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^start-utilization\s} $line]} {
            if {![regexp {start utilization of ([0-9]+\.[0-9]+)%} $line -> listed]} {
                set listed unreadable
            }
        }
    }
    close $handle
}

proc check_start_utilization {start} {
    global start_limit listed
    if {$listed eq "unreadable"} {
        check 0 "the start-utilization row of the pending list gives its figure"
    } elseif {$listed eq ""} {
        check {$start <= $start_limit} [format "start utilization %.2f%% of the core outside the macros, at most %.0f%%" $start $start_limit]
    } else {
        puts [format "miss  start utilization %.2f%% against the specification's %.0f%%, listed in the pending list at %.2f%%" $start $start_limit $listed]
        check {round($start * 100) <= round($listed * 100)} [format "start utilization %.2f%%, at most the listed %.2f%%" $start $listed]
    }
}

if {![file exists $floorplan]} {
    check 0 "floorplan database $floorplan exists"
} else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $floorplan
    set start_block [[$start_db getChip] getBlock]
    lassign [cell_areas $start_block] cells macros
    set core [$start_block getCoreArea]
    set free [expr {[$core dx] * double([$core dy]) - $macros}]
    set start [expr {100.0 * $cells / $free}]
    check_start_utilization $start
    set die [$start_block getDieArea]
    set dbu [expr {double([$start_block getDbUnitsPerMicron])}]
    set outline [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f, %.2f" \
        [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] \
        [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}]]
    set frozen [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f, %.2f" \
        $die_width $die_height $core_width $core_height $core_margin $core_margin]
    check {$outline eq $frozen && $frozen eq "die 220.32 x 157.68 um, core 216.00 x 153.36 um at 2.16, 2.16"} "frozen outline: $outline"
    set aspect [expr {[$die dx] / double([$die dy])}]
    check {abs($aspect - 1.4) <= 0.014} [format "die aspect ratio %.3f, 1.4 within 1%%" $aspect]
}

# The self-test of the start utilization stops here
if {[info exists ::env(WCT_CHECK_START_ONLY)]} {
    puts "check_floorplan: $failures failed"
    exit [expr {$failures > 0}]
}

read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
lassign [cell_areas $block] cells macros
set placed_share [expr {100.0 * $cells / ([$core dx] * double([$core dy]) - $macros)}]
puts [format "info  placed standard cells fill %.1f%% of the core outside the macros" $placed_share]

# Macros by band, orientation and pairing
proc macro_named {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {/ . \\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    return NULL
}

set banks {}
for {set bank 0} {[set inst [macro_named "u_hazard.g_bank\[$bank\].u_bank.u_sram.u_macro"]] ne "NULL"} {incr bank} {
    lappend banks $inst
}
check {[llength $banks] >= 6 && [llength $banks] <= 8} "[llength $banks] hazard banks (6 to 8)"
set north_count [expr {([llength $banks] + 1) / 2}]
set expected {}
foreach inst [lrange $banks 0 [expr {$north_count - 1}]] {
    lappend expected $inst north west
}
foreach inst [lrange $banks $north_count end] {
    lappend expected $inst south west
}
foreach name {u_group.u_issue_sram.u_macro u_group.u_done_sram.u_macro} {
    lappend expected [macro_named $name] north east
}
for {set dimm 0} {$dimm < 4} {incr dimm} {
    lappend expected [macro_named "u_idtab.g_table\[$dimm\].u_sram.u_macro"] south east
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
check {$macro_count == [llength $expected] / 3} "$macro_count macros, [expr {[llength $expected] / 3}] in the plan"

set facing {}
foreach {inst band half} $expected {
    if {$inst eq "NULL"} {
        check 0 "a planned macro of the $band $half band is missing"
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set flush [expr {$band eq "north" ? abs($y1 - $core_y1) < 0.001 : abs($y0 - $core_y0) < 0.001}]
    set side [expr {($x0 + $x1) / 2 < $middle_x ? "west" : "east"}]
    check {$flush && $side eq $half} "$name in the $band $half band, flush with the core edge"
    set orient [$inst getOrient]
    check {$orient in {R0 MY}} "$name orientation $orient"
    if {$orient eq "MY"} {
        lappend facing [list $inst $x1 $y0 $y1]
    }
}

# Each mirrored macro faces an upright one across a blocked channel
set blockages [$block getBlockages]
foreach item $facing {
    lassign $item left pin_x y0 y1
    set right NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
            set box [$inst getBBox]
            if {abs([microns [$box yMin]] - $y0) < 0.001 && [microns [$box xMin]] > $pin_x} {
                if {$right eq "NULL" || [$box xMin] < [[$right getBBox] xMin]} {
                    set right $inst
                }
            }
        }
    }
    set name [string map {\\ {}} [$left getName]]
    if {$right eq "NULL"} {
        check 0 "$name faces an upright macro across a channel"
        continue
    }
    set channel_x1 [microns [[$right getBBox] xMin]]
    set pins 0
    foreach mterm [[$left getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr pins
        }
    }
    set needed [expr {2 * $pins / 48.0}]
    set width [expr {$channel_x1 - $pin_x}]
    check {$width >= $needed} [format "channel of %s is %.2f um for %d pins (at least %.2f)" $name $width [expr {2 * $pins}] $needed]
    set covered 0
    foreach blockage $blockages {
        set box [$blockage getBBox]
        if {[microns [$box xMin]] <= $pin_x + 0.001 && [microns [$box xMax]] >= $channel_x1 - 0.001 && [microns [$box yMin]] <= $y0 + 0.001 && [microns [$box yMax]] >= $y1 - 0.001} {
            set covered 1
            set depth [expr {[microns [$box yMax]] - [microns [$box yMin]] - ($y1 - $y0)}]
            check {$depth >= $width / 2 - 0.001} [format "blockage of %s reaches %.2f um into the mouth" $name $depth]
        }
    }
    check $covered "placement blockage over the channel of $name"
}

# No standard cell over a macro or its halo
set intruders 0
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach {macro band half} $expected {
    if {$macro eq "NULL"} {
        continue
    }
    set mbox [$macro getBBox]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
check {$intruders == 0} "$intruders standard cells within a macro halo of $macro_halo um"

# Pins by side and layer
set sides {
    sch_* west core_clk west core_rst_n west
    cmd_* east dfi_* east
    ring_* south scan_* south test_mode south
}
set die [$block getDieArea]
set wrong {}
set west_middle {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        check {[lsort -unique $layers] eq "M9"} "$name pins on [lsort -unique $layers]"
        continue
    }
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set at ""
    if {[$box xMin] == [$die xMin]} {
        set at west
    } elseif {[$box xMax] == [$die xMax]} {
        set at east
    } elseif {[$box yMin] == [$die yMin]} {
        set at south
    } elseif {[$box yMax] == [$die yMax]} {
        set at north
    }
    set layer_ok [expr {$at in {west east} ? $layer eq $pin_layer_horizontal : $layer eq $pin_layer_vertical}]
    if {$side eq "" || $at ne $side || !$layer_ok} {
        lappend wrong "$name ($at $layer)"
    }
    if {$name in {core_clk core_rst_n}} {
        lappend west_middle [microns [$box yCenter]]
    }
}
check {[llength $wrong] == 0} "every signal pin on its interface's edge and layer [lrange $wrong 0 5]"
set west_low $core_y0
set west_high $core_y1
foreach {macro band half} $expected {
    if {$macro ne "NULL" && $half eq "west"} {
        set box [$macro getBBox]
        if {$band eq "north"} {
            set west_high [expr {min($west_high, [microns [$box yMin]])}]
        } else {
            set west_low [expr {max($west_low, [microns [$box yMax]])}]
        }
    }
}
foreach y $west_middle {
    check {abs($y - ($west_low + $west_high) / 2) <= 2.0} [format "core clock or reset pin at %.2f um, middle of the west edge" $y]
}

# Signal wires stay on M7 and below
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [regexp {^M(\d+)$} [[$shape getTechLayer] getName] -> number] && $number > 7} {
            incr high_wires
        }
    }
}
check {$high_wires == 0} "$high_wires signal wire shapes above M7"

# Scan chains
read_sdc $root/constraints/func.sdc
proc sinks_through_buffers {net} {
    set sinks {}
    set pending [list $net]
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
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks $bterm
        }
    }
    return $sinks
}

set domain {}
foreach clock {core_clk dfi_clk ring_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}

set in_chains 0
set lengths {core_clk {} dfi_clk {} ring_clk {}}
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set clocks {}
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next NULL
        foreach sink [sinks_through_buffers $net] {
            if {[string match *dbBTerm* $sink] && [$sink getName] eq "scan_out\[$index\]"} {
                set ended 1
            } elseif {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
                set next [$sink getInst]
            }
        }
        if {$ended || $next eq "NULL"} {
            break
        }
        incr length
        set last $next
        lappend clocks [expr {[dict exists $domain [$next getName]] ? [dict get $domain [$next getName]] : "none"}]
        set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    check {$ended && $length > 0} "scan chain $index runs from scan_in to scan_out through $length flops"
    check {[llength $clocks] == 1 && $clocks ne "none"} "scan chain $index stays in one clock domain ($clocks)"
    if {$last ne ""} {
        set meta [regexp {(^|\.)meta(\[[0-9]+\])*(\$|$)} [string map {\\ {}} [$last getName]]]
        check {!$meta} "scan chain $index does not end on a synchronizer first stage"
    }
    if {[llength $clocks] == 1} {
        dict lappend lengths $clocks $length
    }
    incr in_chains $length
}
check {$in_chains == $scan_flops} "$in_chains of $scan_flops scan flops are in a chain"
check {[llength [dict get $lengths core_clk]] == 13} "13 core chains ([llength [dict get $lengths core_clk]])"
check {[llength [dict get $lengths dfi_clk]] == 2} "2 dfi chains ([llength [dict get $lengths dfi_clk]])"
check {[llength [dict get $lengths ring_clk]] == 1} "1 ring chain ([llength [dict get $lengths ring_clk]])"
set core_lengths [dict get $lengths core_clk]
if {[llength $core_lengths]} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    check {$longest <= 1.1 * $shortest} "core chains balanced within 10% ($shortest to $longest)"
}

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
