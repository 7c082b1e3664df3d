# Shared steps of the repair stages on a routed database
#
# Each repair stage takes a snapshot of pins and places, starts the global
# router's incremental mode before its edits, legalises only the new and
# changed cells, and routes only the touched nets, keeping every other
# wire. A start whose router stops on a pin without an access point
# (DRT-1231) lists that pin's net in build/wct/STAGE_stuck_nets.txt and
# fails with FLW-0065, and the next start of the stage routes that net
# again.

# Nets and places before the edits, to find the touched nets later
proc eco_snapshot {} {
    global block pins_before places_before
    set pins_before {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins_before [$net getName] [lsort $pins]
    }
    set places_before {}
    foreach inst [$block getInsts] {
        dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    # The global router follows every edit from here on, so that new nets
    # get routing guides
    global_route -start_incremental
}

# Legalise the new and changed cells only
proc eco_legalise {} {
    global block places_before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] && [lindex [dict get $places_before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

proc count_violations {report} {
    if {![file readable $report]} {
        error "no router report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Route the touched nets of a stage, keeping every other wire
proc eco_route {stage} {
    global block build pins_before places_before
    # Wires of the touched nets, and of the nets that an earlier start of
    # this stage listed for pins without access points
    set stuck_file $build/${stage}_stuck_nets.txt
    set stuck {}
    if {[file exists $stuck_file]} {
        set file [open $stuck_file]
        set stuck [split [string trim [read $file]] "\n"]
        close $file
        utl::info FLW 63 "[llength $stuck] nets from $stuck_file lose their wires too."
    }
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
                set moved 1
            }
        }
        if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins] || $name in $stuck} {
            lappend touched $net
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # Kept nets with a non-default rule leave it during routing, as in the
    # ECO stage (flow/eco.tcl), and get it back after
    set kept_rules {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            lappend kept_rules $net [$net getNonDefaultRule]
            $net setNonDefaultRule NULL
        }
    }
    utl::info FLW 64 "$stage touched [llength $touched] nets; every other wire is kept."

    set route_log $build/reports/${stage}_droute.txt
    set route_args [list -output_drc $build/reports/${stage}_drc.rpt -drc_report_iter_step 1 -verbose 1]
    set failed [catch {tee -file $route_log [list detailed_route {*}$route_args]} message]
    report_router_peak
    if {$failed} {
        if {$message ne "DRT-1231"} {
            error $message
        }
        set file [open $route_log]
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        set names {}
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                error "DRT-1231 names pin $pin, which is not in the block"
            }
            set name [[$iterm getNet] getName]
            if {$name in $stuck} {
                error "pin $pin of net $name has no access point, although the net had no wires"
            }
            if {$name ni $names} {
                lappend names $name
            }
        }
        if {$names eq {}} {
            error "DRT-1231 without a pin in $route_log"
        }
        set file [open $stuck_file a]
        puts $file [join $names "\n"]
        close $file
        utl::error FLW 65 "[llength $names] nets lost pin access with their wires kept ([join $names]). They are listed in $stuck_file, and the next start of this stage routes them again."
    }
    set left [count_violations $build/reports/${stage}_drc.rpt]
    utl::info FLW 66 "$stage routing left $left violations."
    if {$left > 0} {
        error "the routing of $stage left $left violations"
    }
    foreach {net rule} $kept_rules {
        $net setNonDefaultRule $rule
    }
    # The router does not count a net that it did not route, so every
    # touched net with two or more pins must have wires now
    set unrouted {}
    foreach net $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {$unrouted ne {}} {
        error "[llength $unrouted] touched nets have no wires after routing: [join $unrouted]"
    }
    global_connect
}
