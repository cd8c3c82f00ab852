# Picture of a saved layout, read from its DEF
# Environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.0}] $::env(PICTURE_PNG)
