# Layout picture of a stage database, macros and cells with chosen layers

source [file join [file dirname [info script]] config.tcl]
set stage 3_place
if {[info exists ::env(WCT_PICTURE_STAGE)]} {
    set stage $::env(WCT_PICTURE_STAGE)
}
set layers M4
if {[info exists ::env(WCT_PICTURE_LAYERS)]} {
    set layers $::env(WCT_PICTURE_LAYERS)
}
read_db $build/$stage.odb
set options [list -display_option {Layers/* false}]
foreach layer $layers {
    lappend options -display_option [list Layers/$layer true]
}
# A heat map instead of layers, such as "Estimated Congestion (RUDY)",
# the wire demand that the placement gives
set suffix ""
if {[info exists ::env(WCT_PICTURE_HEATMAP)]} {
    lappend options -display_option [list "Heat Maps/$::env(WCT_PICTURE_HEATMAP)" true]
    set suffix _heatmap
}
save_image -width 1000 {*}$options $build/reports/$stage$suffix.png
