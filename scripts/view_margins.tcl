# Slack that a Liberty view gives away against the block's sign-off timing, one corner

set failures 0

proc stop {reason} {
    puts "FAIL input: $reason"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        stop "cannot read $path"
    }
    return $path
}

proc fail {reason} {
    puts "FAIL $reason"
    incr ::failures
}

# Worst path from or to one port: slack, arrival at the port
proc worst {side direction port} {
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 $from_to [get_ports $port]] {
        set slack [get_property $end slack]
        set points [get_property $end points]
        set point [expr {$direction eq "input" ? 0 : "end"}]
        set arrival [get_property [lindex $points $point] arrival]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack $arrival]
        }
    }
    return $found
}

set corner [string toupper [setting MARGINS_CORNER]]
if {$corner ni {SS FF}} {
    stop "MARGINS_CORNER is $corner, not SS or FF"
}
set table [readable [setting MARGINS_TABLE]]
set sdc [readable [setting MARGINS_SDC]]
set lib [readable [setting MARGINS_LIB]]

# Port table of the block session of scripts/compare_liberty.tcl
# A timed port has its clock, then arrival, early arrival, setup and hold
# slack with the SDC's derates and the same four without them.
set ports {}
set channel [open $table]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[catch {llength $line} count]} {
        stop "$table line $number does not read as a list"
    }
    lassign $line port direction clock
    if {$direction ni {input output}} {
        stop "$table line $number has direction '$direction'"
    }
    if {$count == 3 && $clock eq "none"} {
        continue
    }
    if {$count != 11} {
        stop "$table line $number has $count fields, not 11"
    }
    foreach value [lrange $line 3 end] {
        if {![string is double -strict $value]} {
            stop "$table line $number has '$value' for a time"
        }
    }
    lappend ports $line
}
close $channel
if {[llength $ports] == 0} {
    stop "$table lists no timed port"
}

# Model ports, from its pins; a bus is named by its bits
set channel [open $lib]
set text [read $channel]
close $channel
set widths {}
foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    if {![dict exists $widths $name] || $index > [lindex [dict get $widths $name] 1]} {
        dict set widths $name [list $direction $index]
    }
}
if {[dict size $widths] == 0} {
    stop "$lib has no pin"
}

# Model alone in a top of its own
read_liberty $lib
set top [file join [file dirname $table] margins_top_$corner.v]
set verilog [open $top w]
puts $verilog "module margins_top ([join [dict keys $widths] {, }]);"
dict for {name entry} $widths {
    lassign $entry direction index
    puts $verilog "  $direction [expr {$index >= 0 ? "\[$index:0\] " : ""}]$name;"
}
puts $verilog "  wct view ([join [lmap name [dict keys $widths] {format {.%s(%s)} $name $name}] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $top
link_design margins_top

# Clocks, uncertainty and loads of the mode
# The rest of the SDC names cells inside the block, so only these lines apply.
set channel [open $sdc]
set clock_lines 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_load)\s} $line]} {
        eval $line
        incr clock_lines [regexp {^create_clock} $line]
    }
}
close $channel
if {$clock_lines == 0} {
    stop "$sdc creates no clock"
}
set_propagated_clock [all_clocks]

# Input arrivals at the pins as the block's sign-off timing had them
# The view is then timed with the same arrivals, so that a difference in
# slack is exactly what the model gives away.
foreach entry $ports {
    lassign $entry port direction clock late_arrival early_arrival
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max $late_arrival [get_ports $port]
        set_input_delay -clock $clock -min $early_arrival [get_ports $port]
    } else {
        set_output_delay -clock $clock 0 [get_ports $port]
    }
}

# Per port group and check, the largest figure and its port
# Inputs give the view's slack less the block's. Outputs give the block's
# late arrival less the view's, and for hold the view's arc less the
# block's earliest output change, with and without the derates.
set groups {}
foreach entry $ports {
    lassign $entry port direction clock \
        late_arrival early_arrival setup_slack hold_slack \
        nominal_late nominal_early nominal_setup nominal_hold
    set group [regsub {\[[0-9]+\]$} $port {}]
    set late [worst max $direction $port]
    set early [worst min $direction $port]
    if {$late eq "" || $early eq ""} {
        fail "untimed/$port/$corner: timed in the block, not in the view"
        continue
    }
    if {$direction eq "input"} {
        set checks [list \
            setup $setup_slack [lindex $late 0] [expr {[lindex $late 0] - $setup_slack}] \
            hold $hold_slack [lindex $early 0] [expr {[lindex $early 0] - $hold_slack}]]
    } else {
        set view_late [lindex $late 1]
        set view_early [lindex $early 1]
        set checks [list \
            clock_to_output $late_arrival $view_late [expr {$late_arrival - $view_late}] \
            early_output $early_arrival $view_early [expr {$view_early - $early_arrival}] \
            early_output_nominal $nominal_early $view_early [expr {$view_early - $nominal_early}]]
    }
    foreach {check block view margin} $checks {
        set key [list $group $check]
        if {![dict exists $groups $key] || $margin > [lindex [dict get $groups $key] 0]} {
            dict set groups $key [list $margin $block $view $port]
        }
    }
}

# Table and figures
# Setup at inputs and clock-to-output at outputs are the late margin, hold
# at inputs the early one. The early output change is the hold margin at
# the chip's flops behind the block's outputs.
set kinds {setup late hold early clock_to_output late early_output output_hold early_output_nominal output_hold_nominal}
set worst_kind {}
puts [format "%-22s %-21s %10s %10s %10s  %s" Group Check "Block (ps)" "View (ps)" "Margin" "Port"]
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key group check
    lassign [dict get $groups $key] margin block view port
    puts [format "%-22s %-21s %10.1f %10.1f %10.1f  %s" $group $check $block $view $margin $port]
}
puts ""
dict for {key entry} $groups {
    lassign $key group check
    lassign $entry margin
    puts [format "FIGURE margin_ps/%s/%s/%s %.2f" $check $group $corner $margin]
    set kind [dict get $kinds $check]
    if {![dict exists $worst_kind $kind] || $margin > [dict get $worst_kind $kind]} {
        dict set worst_kind $kind $margin
    }
}
foreach kind {late early output_hold output_hold_nominal} {
    if {![dict exists $worst_kind $kind]} {
        fail "worst/$kind/$corner: no port group gives this figure"
        continue
    }
    puts [format "FIGURE worst_margin_ps/%s/%s %.2f" $kind $corner [dict get $worst_kind $kind]]
}
exit [expr {$failures > 0}]
