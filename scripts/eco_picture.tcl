# Picture of an ECO's area: its cells and the wires of the nets whose pins changed alone
# Environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG, PICTURE_AREA (um), PICTURE_NETS (file)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Every other wire and the grid are taken off, so that the changed nets stand out
set stream [open $::env(PICTURE_NETS)]
set shown [split [string trim [read $stream]] "\n"]
close $stream
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {[lsearch -exact $shown [$net getName]] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -area $::env(PICTURE_AREA) -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}] $::env(PICTURE_PNG)
