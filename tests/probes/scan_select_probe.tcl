# Probe: scan_clk's insertion with the core root's scan select gate at the pin
#
# Opens a routed database, moves the core root's scan select gate (the AND2
# of scan_clk and test_mode ahead of the core mux) next to the scan_clk pin,
# feeds it from the port, and reports at SS under scan_clk the mean and
# latest register arrival of the core tree and the mean arrival of the dfi
# and ring trees, with every wire on the flow's placement estimate (clock
# wires on M5), before the move and after it for each gate size in
# PROBE_SIZES. It changes no scan delay chain and writes no database.
#
#   WCT_BUILD=DIR (holding 5_route.odb) PROBE_SIZES="AND2x2 AND2x4 AND2x6" \
#   openroad -no_init -no_splash -exit tests/probes/scan_select_probe.tcl

source [file join [file dirname [info script]] .. .. flow setup.tcl]
source $root/flow/scan.tcl
open_stage 5_route
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set sizes {AND2x2 AND2x4 AND2x6}
if {[info exists ::env(PROBE_SIZES)]} {
    set sizes $::env(PROBE_SIZES)
}

proc arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc registers_below {root_net} {
    set registers {}
    set pending [list $root_net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm QN] ne "NULL"} {
                lappend registers $iterm
                continue
            }
            set output NULL
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
                dict set seen [[$output getNet] getName] 1
                lappend pending [$output getNet]
            }
        }
    }
    return $registers
}

# The input of a cell that carries scan_clk
proc scan_input {inst} {
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
        if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] scan_clk] >= 0} {
            return $input
        }
    }
    error "no scan_clk input on [$inst getName]"
}

set trees {}
foreach {tree clock_net} {core clk dfi dfi_clock ring ring_clock} {
    dict set trees $tree [registers_below [$block findNet $clock_net]]
}

proc report {label} {
    global trees
    set line $label
    foreach tree {core dfi ring} {
        set values [lmap iterm [dict get $trees $tree] {arrival $iterm}]
        set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
        append line [format "; %s mean %.1f latest %.1f ps" $tree $mean [tcl::mathfunc::max {*}$values]]
    }
    puts $line
}

estimate_parasitics -placement
report "before the move"

set core_mux [[net_driver [$block findNet clk]] getInst]
set gate [[net_driver [[scan_input $core_mux] getNet]] getInst]
set gate_input [scan_input $gate]
set port_net [[$block findBTerm scan_clk] getNet]
$gate_input disconnect
$gate_input connect $port_net
$gate setPlacementStatus PLACED
place_at_port $gate scan_clk
foreach size $sizes {
    $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    estimate_parasitics -placement
    set mux_input [get_pins [$core_mux getName]/[[[scan_input $core_mux] getMTerm] getName]]
    report [format "%s at the pin, mux input slew %.1f ps" $size [get_property $mux_input slew_max_rise]]
}
