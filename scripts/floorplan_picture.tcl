# Floorplan picture of a level, read from its DEF: blocks, memories and placed cells
# under no strap. It is drawn PICTURE_SHRINK times too large, since the viewer leaves
# out cells of under a pixel, and the labels are written as offsets from the centre of
# the picture once shrunk.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width $::env(PICTURE_WIDTH)
set scale [expr {double($width) / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]

# Every layer above Metal1 is hidden, with the straps, the signal wires and the fill,
# and the supply rails of Metal1 too, which would cover the rows
set hidden {}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend hidden [list Layers/$layer false]
}
lappend hidden {{Instances/Physical/Fill cell} false} {Nets/Power false} {Nets/Ground false} \
  {Misc/Instances/Names false}
set options {}
foreach option $hidden {
  lappend options -display_option $option
}
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $width {*}$options $::env(PICTURE_PNG)

# Labels: block and memory instances at their centres, and the strip of cells above the blocks
set shrink $::env(PICTURE_SHRINK)
proc label {stream x y text} {
  global width height shrink
  puts $stream [format "%+d%+d %s" [expr {round(($x - $width / 2.0) / $shrink)}] \
    [expr {round(($y - $height / 2.0) / $shrink)}] $text]
}
set labels [open $::env(PICTURE_LABELS) w]
set block_top [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "cqp_part"} {
    set name "[lindex [split $name .] 0] SRAM"
  } else {
    set block_top [expr {max($block_top, [$box yMax])}]
  }
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 * $scale - [$die xMin] * $scale)}]
  set y [expr {round($height - (([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) * $scale)}]
  label $labels $x $y $name
}
set strip_y [expr {round($height - (($block_top + [$die yMax]) / 2.0 - [$die yMin]) * $scale)}]
label $labels [expr {$width / 2}] $strip_y "north strip"
close $labels
puts "picture: $width x $height pixels, labels in $::env(PICTURE_LABELS)"
