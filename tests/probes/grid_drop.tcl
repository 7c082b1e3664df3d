# Probe: static drop of the power grid on the placed database, the stage's
# own grid against a candidate grid, with the same cell power.
#   PROBE_GRID    stage, candidate or candidate2
#   PROBE_OUT     folder for the voltage files
# The feed points are those of the sign-off configuration, 1.6 um squares on
# M9. Cell power comes from OpenROAD's power report at SS with its default
# activity, so only the ratio between the two grids means something.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
open_stage 3_place
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid $::env(PROBE_GRID)
set out $::env(PROBE_OUT)
file mkdir $out

# Candidate sizes: M7 width and pitch, M8 width and pitch, M9 width, offset
# and spacing (the M9 straps keep their centres, so the feed points stay)
set sizes {
    candidate  {0.544 10.8 2.0 10.8 1.6 2.0 1.6}
    candidate2 {1.0 5.4 2.0 5.4 1.6 2.0 1.6}
}
if {[dict exists $sizes $grid]} {
    lassign [dict get $sizes $grid] m7_width m7_pitch m8_width m8_pitch m9_width m9_offset m9_spacing
    pdngen -ripup
    # Rails on M1 and M2, straps on M5, M6 and M7, a wide mesh on M8 and M9,
    # and each layer joined only to the next, so no via stack lands on a
    # short piece of M6
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset 1.0
    add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch 10.8 -offset $m9_offset
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
    define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
    add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
    add_pdn_connect -grid macro -layers {M4 M5}
    add_pdn_connect -grid macro -layers {M5 M6}
    pdngen
} elseif {$grid ne "stage"} {
    error "PROBE_GRID is $grid, not stage or a candidate"
}
global_connect

# Feed points of the sign-off configuration (um)
set feeds {
    VDD {{28.96 25.0} {28.96 75.0} {28.96 125.0} {72.16 25.0} {72.16 75.0} {72.16 125.0}
         {115.36 25.0} {115.36 75.0} {115.36 125.0} {180.16 25.0} {180.16 75.0} {180.16 125.0}}
    VSS {{4.16 25.0} {4.16 75.0} {4.16 125.0} {47.36 25.0} {47.36 75.0} {47.36 125.0}
         {90.56 25.0} {90.56 75.0} {90.56 125.0} {155.36 25.0} {155.36 75.0} {155.36 125.0}
         {198.56 25.0} {198.56 75.0} {198.56 125.0}}
}
set m9 [$tech findLayer M9]
set dbu [$block getDbUnitsPerMicron]
dict for {name points} $feeds {
    set net [$block findNet $name]
    # The block's own pins become wires, and the feed points the only pins
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    foreach point $points {
        lassign $point x y
        odb::dbBox_create $pin $m9 [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
            [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
    }
    $pin setPlacementStatus FIRM
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
    analyze_power_grid -net $name -corner ss -voltage_file $out/$name.voltage.csv
}
