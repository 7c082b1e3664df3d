# Macro placement in bands, pins facing each other across a channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {/ . \\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "macro $name not found"
}

proc hazard_banks {} {
    set banks {}
    for {set bank 0} {[catch {find_macro "u_hazard.g_bank\[$bank\].u_bank.u_sram.u_macro"} inst] == 0} {incr bank} {
        lappend banks $inst
    }
    return $banks
}

# Channel width from the signal pins that leave through it
# M3, M5 and M7 give 64 vertical tracks a micron. We count on three quarters
# of them, since nets can also climb to M6 and leave over the macros.
proc channel_width {master} {
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr pins
        }
    }
    set width [expr {2 * $pins / 48.0}]
    return [expr {ceil($width / 0.216) * 0.216}]
}

set pairs {}
set blockages {}

# A pair from a left edge: left macro mirrored, channel, right macro upright
proc place_pair {left right x band} {
    global core_y0 core_y1 dbu pairs
    set master [$left getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set channel [channel_width $master]
    set y [expr {$band eq "north" ? $core_y1 - $height : $core_y0}]

    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    set channel_x [expr {$x + $width}]
    if {$right ne ""} {
        place_macro -macro_name [$right getName] -location [list [expr {$channel_x + $channel}] $y] -orientation R0
    }
    lappend pairs [list $band $channel_x [expr {$channel_x + $channel}] $y [expr {$y + $height}]]
    return [expr {$channel_x + $channel + ($right ne "" ? $width : 0)}]
}

proc pair_width {master} {
    global dbu
    return [expr {2 * [$master getWidth] / double($dbu) + [channel_width $master]}]
}

# Hazard banks, west half, first half north and the rest south
set banks [hazard_banks]
set north_count [expr {([llength $banks] + 1) / 2}]
foreach band {north south} members [list [lrange $banks 0 [expr {$north_count - 1}]] [lrange $banks $north_count end]] {
    set x $core_x0
    foreach {left right} $members {
        set x [place_pair $left $right $x $band]
    }
}

# Group table, north band at the east edge
set issue [find_macro u_group.u_issue_sram.u_macro]
set done [find_macro u_group.u_done_sram.u_macro]
place_pair $issue $done [expr {$core_x1 - [pair_width [$issue getMaster]]}] north

# Write-ID tables, south band at the east edge
set tables {}
for {set dimm 0} {$dimm < 4} {incr dimm} {
    lappend tables [find_macro "u_idtab.g_table\[$dimm\].u_sram.u_macro"]
}
set x [expr {$core_x1 - 2 * [pair_width [[lindex $tables 0] getMaster]]}]
foreach {left right} $tables {
    set x [place_pair $left $right $x south]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Soft blockages over each channel and its mouth
# The mouth reaches into the centre half as far as the channel is wide, so
# the pin wires can fan out before they meet standard cells.
foreach pair $pairs {
    lassign $pair band x0 x1 y0 y1
    set depth [expr {($x1 - $x0) / 2}]
    if {$band eq "north"} {
        set y0 [expr {$y0 - $depth}]
    } else {
        set y1 [expr {$y1 + $depth}]
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
