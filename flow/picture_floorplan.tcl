# Floorplan picture of the placed design, macros labelled and cells coloured by unit

# The GUI keeps running after an error in a script, so every step runs
# under catch and the session always ends. Its exit status is lost, so a
# failure is the line "picture: FAIL".
if {[catch {

set odb $::env(WCT_PICTURE_ODB)
set output $::env(WCT_PICTURE_OUTPUT)
if {![file readable $odb]} {
    error "cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units by instance name, first match wins
set units {
    CDC {u_resp.u_fifo* u_resp.u_wr_reset_sync* u_resp.u_rd_reset_sync* u_ring.u_handshake* u_*_reset_sync* u_*_clock_mux*}
    issue {u_issue.* u_sched_if.* u_cmd_if.*}
    "ID table" {u_idtab.*}
    "hazard and replay" {u_hazard.*}
    group {u_group.*}
    response {u_resp.*}
    ring {u_ring.*}
}
# Highlight group and legend colour of each unit
set groups {
    issue 7 "ID table" 3 "hazard and replay" 0 group 1 response 6 ring 4 CDC 2
}
set colours {
    issue "#0000ff" "ID table" "#ff00ff" "hazard and replay" "#00ff00" group "#ffff00"
    response "#800080" ring "#ff0000" CDC "#00ffff"
}

proc unit_of {name} {
    foreach {unit patterns} $::units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

# Seeds from hierarchical names
# Synthesis names only the flops and macros after their hierarchy, so the
# other cells take the unit of the nearest seed through their nets.
set unit {}
set frontier {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set found [unit_of [$inst getName]]
    if {$found ne ""} {
        dict set unit $inst $found
        lappend frontier $inst
    }
}
set seeds [dict size $unit]

# Wide nets (clocks, resets, enables) would tie the units together, so
# only nets of up to 16 pins carry a unit.
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set own [dict get $unit $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $unit $neighbour] || [[$neighbour getMaster] getType] ne "CORE"} {
                    continue
                }
                dict set unit $neighbour $own
                lappend next $neighbour
            }
        }
    }
    set frontier $next
}
puts "picture: $cells standard cells, $seeds named, [dict size $unit] given a unit"

# Cells by unit
set counts {}
dict for {inst name} $unit {
    gui::highlight_inst [$inst getName] [dict get $groups $name]
    dict incr counts $name
}
foreach name [dict keys $groups] {
    if {![dict exists $counts $name]} {
        error "no cell of unit $name"
    }
    puts "picture: $name [dict get $counts $name] cells"
}

# Macro labels
# A fakeregfile is 8.4 um wide, about 34 pixels in the picture, so each
# macro carries only its index and the unit is named once beside its row.
set captions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set north [expr {$y > [[$block getDieArea] yMax] / 2.0 / $dbu}]
    if {[regexp {g_bank\\\[([0-9]+)\\\]} $name -> index]} {
        set label $index
        set caption "hazard banks [expr {$north ? "0 to 3" : "4 to 7"}]"
    } elseif {[regexp {g_table\\\[([0-9]+)\\\]} $name -> index]} {
        set label "DIMM $index"
        set caption "ID table"
    } elseif {[string match u_group.u_issue_sram* $name]} {
        set label issue
        set caption group
    } elseif {[string match u_group.u_done_sram* $name]} {
        set label done
        set caption group
    } else {
        error "no label for macro $name"
    }
    gui::add_label $x $y $label center white 11
    dict lappend captions [list $caption $north] [$box xMin] [$box xMax]
}

# Captions above the north row and below the south row
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
dict for {key edges} $captions {
    lassign $key caption north
    set left [tcl::mathfunc::min {*}$edges]
    set right [tcl::mathfunc::max {*}$edges]
    set x [expr {($left + $right) / 2.0 / $dbu}]
    set y [expr {$north ? $die_top + 3.5 : -3.5}]
    gui::add_label $x $y $caption center white 11
}

# Legend in one row under the die
# Highlight groups have fixed colours, so each swatch is a square glyph in
# the colour of its group.
set legend_x 2
foreach name {issue "ID table" "hazard and replay" group response ring CDC} {
    gui::add_label $legend_x -11 "\u25a0" "left center" [dict get $colours $name] 14
    gui::add_label [expr {$legend_x + 5}] -11 $name "left center" white 11
    set legend_x [expr {$legend_x + 11 + 1.9 * [string length $name]}]
}

# Cells and macros without layers, blockages shown for the channels
set options [list -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Blockages/Placement true}]
set right [expr {[$die xMax] / double($dbu) + 2}]
save_image -area [list -2 -15 $right [expr {$die_top + 7}]] -width 900 {*}$options $output

} error]} {
    puts "picture: FAIL $error"
    exit 1
}
exit 0
