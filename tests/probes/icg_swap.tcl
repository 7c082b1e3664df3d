# Probe: clock gates one size up in SLVT ahead of the clock-tree stage
#   PROBE_ICG     the master that replaces ICGx1_ASAP7_75t_R
# Reads the placed database of WCT_BUILD and writes it back there with the
# gates swapped and legalized, for flow/cts.tcl to take up in that folder.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
open_stage 3_place
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PROBE_ICG)]
if {$master eq "NULL"} {
    error "no master $::env(PROBE_ICG)"
}
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $master
        incr swapped
    }
}
if {$swapped == 0} {
    error "no ICGx1_ASAP7_75t_R in the placed database"
}
utl::info FLW 90 "Swapped $swapped clock gates to [$master getName]."
detailed_placement
check_placement
write_stage 3_place
