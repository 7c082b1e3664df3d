# Layout picture of a stage database, macros and cells with the M4 pins

source [file join [file dirname [info script]] config.tcl]
set stage 3_place
if {[info exists ::env(WCT_PICTURE_STAGE)]} {
    set stage $::env(WCT_PICTURE_STAGE)
}
read_db $build/$stage.odb
save_image -width 800 -display_option {Layers/* false} -display_option {Layers/M4 true} $build/reports/$stage.png
