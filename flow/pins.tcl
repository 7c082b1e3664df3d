# Pins by edge and interface, between the macro bands

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Free span of each edge, from the placed macros
set west_low $core_y0
set west_high $core_y1
set east_low $core_y0
set east_high $core_y1
set south_low $core_x0
set south_high $core_x1
set middle_x [expr {($core_x0 + $core_x1) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set south [expr {$y0 <= $core_y0}]
    if {$x0 + $x1 < 2 * $middle_x} {
        if {$south} {
            set west_low [expr {max($west_low, $y1)}]
            set south_low [expr {max($south_low, $x1)}]
        } else {
            set west_high [expr {min($west_high, $y0)}]
        }
    } else {
        if {$south} {
            set east_low [expr {max($east_low, $y1)}]
            set south_high [expr {min($south_high, $x0)}]
        } else {
            set east_high [expr {min($east_high, $y0)}]
        }
    }
}
set west_middle [expr {($west_low + $west_high) / 2}]
set east_middle [expr {($east_low + $east_high) / 2}]

# West edge, scheduler, with its clock and reset in the middle
set_io_pin_constraint -pin_names [ports_matching {core_clk core_rst_n}] \
    -region left:[expr {$west_middle - 1}]-[expr {$west_middle + 1}]
set_io_pin_constraint -pin_names [ports_matching {sch_*}] -region left:$west_low-$west_high

# East edge, commands above the responses
set_io_pin_constraint -pin_names [ports_matching {dfi_clk dfi_rst_n}] \
    -region right:[expr {$east_middle - 1}]-[expr {$east_middle + 1}]
set_io_pin_constraint -pin_names [ports_matching {cmd_*}] -region right:$east_middle-$east_high
set_io_pin_constraint -pin_names [ports_matching {dfi_rsp*}] -region right:$east_low-$east_middle

# South edge, ring and test ports in the gap between the macro bands
set_io_pin_constraint -pin_names [ports_matching {ring_* scan_* test_mode}] -region bottom:$south_low-$south_high

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
