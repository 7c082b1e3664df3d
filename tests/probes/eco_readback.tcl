# Probe: does the router read faults on a routed database that nothing changed?
#
# Runs 022 and 023 found that an ECO which keeps the untouched wires reads
# about 2,100 violations in the router's first iteration, where the routing
# stage had left none, 1,503 of the 1,761 spacing faults between a net with
# a non-default rule and a supply rail. This probe opens a routed database,
# changes nothing (or, with PROBE_CLEAR_NDR=1, only takes the non-default
# rule off every net), runs the router's first PROBE_ITERS iterations and
# counts the violations by kind and by whether they name a net that had a
# rule. It writes no database.
#
#   WCT_BUILD=DIR (holding 5_route.odb) PROBE_OUT=DIR PROBE_CLEAR_NDR=0|1 \
#   PROBE_ITERS=1 openroad -no_init -no_splash -exit tests/probes/eco_readback.tcl

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set out $::env(PROBE_OUT)
file mkdir $out
read_db $build/5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set ndr_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ndr_nets [$net getName]
    }
}
utl::info FLW 90 "[llength $ndr_nets] nets have a non-default rule."
if {$::env(PROBE_CLEAR_NDR)} {
    foreach name $ndr_nets {
        [$block findNet $name] setNonDefaultRule NULL
    }
    utl::info FLW 91 "Took the rule off them; their wires stay."
}

detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(PROBE_ITERS) -verbose 1

# Violations by kind, and those that name a net with a rule and a supply
set file [open $out/drc.rpt]
set text [read $file]
close $file
set kinds {}
set with_ndr 0
set ndr_supply 0
set total 0
foreach {all kind srcs} [regexp -all -inline -line {violation type: (.*)\n\s*srcs: (.*)} $text] {
    incr total
    dict incr kinds $kind
    set names {}
    foreach src $srcs {
        if {[regexp {^net:(.*)$} $src -> name]} {
            lappend names $name
        }
    }
    set ndr 0
    foreach name $names {
        if {$name in $ndr_nets} {
            set ndr 1
        }
    }
    if {$ndr} {
        incr with_ndr
        if {"VDD" in $names || "VSS" in $names} {
            incr ndr_supply
        }
    }
}
if {$total != [regexp -all -line {^violation type:} $text]} {
    error "unparsed violation in $out/drc.rpt"
}
puts "PROBE violations $total, naming a net with a rule $with_ndr, of those with a supply $ndr_supply"
dict for {kind count} $kinds {
    puts "PROBE kind $kind $count"
}
