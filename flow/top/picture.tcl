# Picture of the placed top: slices, registers by group, other cells, pins

# The GUI's save_image needs a display, which the flow machines lack, so the
# picture is drawn here and written as PNG through Tcl's own zlib.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {1.0 / [ord::microns_to_dbu 1.0]}]
set width [expr {int(ceil([$die dx] * $scale))}]
set height [expr {int(ceil([$die dy] * $scale))}]

proc colour {r g b} {
  return [binary format ccc $r $g $b]
}
set background [colour 250 250 250]
set slice_fill [colour 170 170 170]
set band_fill [colour 31 119 180]
set north_fill [colour 255 127 14]
set logic_fill [colour 44 160 44]
set pin_fill [colour 200 0 0]
set image [lrepeat $height [lrepeat $width $background]]

proc fill_box {x0 y0 x1 y1 fill} {
  upvar #0 image image scale scale width width height height
  set x0 [expr {max(0, int($x0 * $scale))}]
  set x1 [expr {min($width - 1, int($x1 * $scale))}]
  set y0 [expr {max(0, int($y0 * $scale))}]
  set y1 [expr {min($height - 1, int($y1 * $scale))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    set row [expr {$height - 1 - $y}]
    for {set x $x0} {$x <= $x1} {incr x} {
      lset image $row $x $fill
    }
  }
}

# Slices, then cells on top
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    fill_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $slice_fill
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set fill $logic_fill
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set fill [expr {[$group getName] eq "spine_north" ? $north_fill : $band_fill}]
  }
  set box [$inst getBBox]
  fill_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $fill
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      fill_box [expr {$x - 1000}] [expr {$y - 300}] [expr {$x + 1000}] [expr {$y + 300}] $pin_fill
    }
  }
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw ""
foreach row $image {
  append raw \x00 [join $row ""]
}
set png \x89PNG\r\n\x1a\n
append png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [png_chunk IDAT [zlib compress $raw 9]]
append png [png_chunk IEND ""]
set channel [open $build_dir/hj_gather.png wb]
puts -nonewline $channel $png
close $channel
puts "picture: $build_dir/hj_gather.png, $width x $height"
