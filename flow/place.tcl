# Placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_1_place_gp
set_dont_use $dont_use

# Port buffers next to their pins
# The placer may leave a port's buffer anywhere on the line to its logic, and
# run 023 had five of them 132 to 171 um from their pins. The wire behind an
# output buffer then enters the timing view as load rather than delay (36 to
# 49 ps at FF), so each buffer goes to the core edge at its pin before repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
        continue
    }
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
}
puts "port buffers placed at their pins: $moved"
estimate_parasitics -placement

# Slew, capacitance and fanout
# Case analysis holds scan_en in both modes, which hides its slew and load
# from the repair, so we lift it here and the scan enable gets its buffers.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports at the slow corner, derates from the SDC
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $build/reports/3_place_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 > $build/reports/3_place_hold.txt
report_tns > $build/reports/3_place_summary.txt
report_wns >> $build/reports/3_place_summary.txt
report_worst_slack -max >> $build/reports/3_place_summary.txt
report_worst_slack -min >> $build/reports/3_place_summary.txt
tee -append -file $build/reports/3_place_summary.txt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.txt
write_stage 3_place

# Congestion estimate, kept out of the database
tee -file $build/reports/3_place_groute.txt [list global_route -verbose -allow_congestion -congestion_report_file $build/reports/3_place_congestion.rpt]
