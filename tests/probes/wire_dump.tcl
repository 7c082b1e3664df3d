# Probe: one line a signal or clock net with its wire's length and segment
# count, to compare the wires of two databases (run 027 compared 5_route
# with 5_2_eco line by line). A net without a wire reads "none".
#
#   DB=build/wct/5_route.odb OUT=route.txt openroad -no_init -no_splash -exit tests/probes/wire_dump.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set file [open $::env(OUT) w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $file "[$net getName] none"
        continue
    }
    puts $file "[$net getName] [$wire length] [$wire count]"
}
close $file
