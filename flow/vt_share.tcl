# Share of SLVT cells among the standard cells, against the 25% limit

source [file join [file dirname [info script]] config.tcl]
set database $build/6_final.odb
if {[info exists ::env(WCT_VT_DB)]} {
    set database $::env(WCT_VT_DB)
}
read_db $database

set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set line [format "%s: LVT %d, RVT %d, SLVT %d cells, SLVT %.1f%%" [file tail $database] \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
puts $line
set report [open $build/reports/vt_share.txt w]
puts $report $line
close $report
if {$total == 0 || $share > 25.0} {
    puts "SLVT share over 25% or no cells counted"
    exit 1
}
