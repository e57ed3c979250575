# Placement picture: macros, flops coloured by unit, other cells, pins

# The GUI's save_image needs a display, which the flow machines lack, so the
# picture is drawn here and written as PNG through Tcl's own zlib.
set block [ord::get_db_block]
set die [$block getDieArea]
set pixels_per_um 4.0
set scale [expr {$pixels_per_um / [ord::microns_to_dbu 1.0]}]
set width [expr {int(ceil([$die dx] * $scale))}]
set height [expr {int(ceil([$die dy] * $scale))}]

proc colour {r g b} {
  return [binary format ccc $r $g $b]
}
set background [colour 250 250 250]
set palette [list [colour 31 119 180] [colour 255 127 14] [colour 44 160 44] [colour 214 39 40] \
  [colour 148 103 189] [colour 140 86 75] [colour 227 119 194] [colour 188 189 34] [colour 23 190 207]]
set macro_fill [colour 120 120 120]
set pin_colour [colour 200 0 0]

set image [lrepeat $height [lrepeat $width $background]]
proc fill_box {box fill} {
  upvar image image scale scale width width height height
  set x0 [expr {max(0, int([$box xMin] * $scale))}]
  set x1 [expr {min($width - 1, int([$box xMax] * $scale))}]
  set y0 [expr {max(0, int([$box yMin] * $scale))}]
  set y1 [expr {min($height - 1, int([$box yMax] * $scale))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    set row [expr {$height - 1 - $y}]
    for {set x $x0} {$x <= $x1} {incr x} {
      lset image $row $x $fill
    }
  }
}

# Flops by the first part of their hierarchical name. Synthesis names only
# the flops, so other cells are drawn in grey.
set logic_fill [colour 190 190 190]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    fill_box [$inst getBBox] $macro_fill
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set parts [split [$inst getName] .]
  if {[llength $parts] == 1} {
    fill_box [$inst getBBox] $logic_fill
    continue
  }
  set unit [lindex $parts 0]
  if {![dict exists $units $unit]} {
    dict set units $unit [lindex $palette [expr {[dict size $units] % [llength $palette]}]]
  }
  fill_box [$inst getBBox] [dict get $units $unit]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      fill_box $box $pin_colour
    }
  }
}
dict for {unit fill} $units {
  binary scan $fill cucucu r g b
  puts [format "picture: %-24s #%02x%02x%02x" $unit $r $g $b]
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
set channel [open $build_dir/$design.png wb]
puts -nonewline $channel $png
close $channel
puts "picture: $build_dir/$design.png, $width x $height"
