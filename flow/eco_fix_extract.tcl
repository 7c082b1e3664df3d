# Parasitics of the repair stage's wires, for the hold stage

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_4_fix

# Only the SPEF is written, as in flow/eco_extract.tcl: extraction drops
# the router's patches from the database, so timing is read from the SPEF
# in the next session.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_fix.spef.tmp
file rename -force $build/5_4_fix.spef.tmp $build/5_4_fix.spef
