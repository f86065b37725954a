# Layout picture of a stage database: QT_QPA_PLATFORM=offscreen openroad ... picture.tcl, with
# LEVEL, STAGE (default 3_place) and PICTURE (the PNG to write)
source flow/lib/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $build/$stage.odb

# Cells, pins and outline, and wires once the level is routed
set options {}
if {$stage eq "3_place"} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width 600 {*}$options $::env(PICTURE)
