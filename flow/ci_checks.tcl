# Checks on the globally placed design: constraints, macros and supplies

source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_1_place_gp.odb
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# Functional constraints, read with their messages kept
tee -variable sdc_log -quiet [list read_sdc $root/constraints/func.sdc]
foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-0(349|363|366|471|473)|not found|no valid objects} $line]} {
        fail "func.sdc: $line"
    }
}
estimate_parasitics -placement

# Shift-mode queries, evaluated against the same netlist
set sdc_file [open $root/constraints/shift.sdc]
set text [read $sdc_file]
close $sdc_file
foreach {match query} [regexp -all -inline {\[((?:get_ports|get_pins|get_cells|get_lib_cells|get_nets)[^\]]*)\]} $text] {
    if {[catch {eval $query} objects] || [llength $objects] == 0} {
        fail "shift.sdc: '$query' matches nothing"
    }
}

# Unconstrained endpoints, unclocked registers and loops
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks}
foreach line [split [string trim $setup_log] "\n"] {
    if {[string trim $line] ne ""} {
        fail "check_setup: $line"
    }
}

# Exceptions that cover no path
# Each exception line of the SDC is evaluated again with the two commands
# below standing in, so its own queries name the paths to look for.
namespace eval exception_check {
    proc look {arguments} {
        set options {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            if {$word in {-from -to -through}} {
                lappend options $word [lindex $arguments [incr index]]
            }
        }
        if {[catch {find_timing_paths -path_delay max -group_path_count 1 {*}$options} paths] || [llength $paths] == 0} {
            ::fail "exception covers no path: $::exception_line"
        }
    }
    proc set_max_delay {args} {
        look $args
    }
    proc set_false_path {args} {
        look $args
    }
}
set sdc_file [open $root/constraints/func.sdc]
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^(set_max_delay|set_false_path)\s} $line]} {
        set exception_line $line
        if {[catch {namespace eval exception_check $line} message]} {
            fail "exception cannot be read: $message"
        }
    }
}
close $sdc_file

# Macros: placed, fixed, inside the core, on the grid, apart, upright or mirrored
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] < 12} {
    fail "only [llength $macros] macros found"
}

# Supplies: every supply pin on a net of its kind, and both nets complete
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
        fail "$net has no block pin"
    }
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    }
}

if {[llength $failures]} {
    puts "ci checks: [llength $failures] failed"
    exit 1
}
puts "ci checks: all passed"
