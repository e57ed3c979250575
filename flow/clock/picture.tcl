# Picture of the H-tree over the placed top, written as PNG through Tcl's zlib

set die [$block getDieArea]
set width [expr {int(ceil([um [$die dx]]))}]
set height [expr {int(ceil([um [$die dy]]))}]

proc colour {r g b} {
  return [binary format ccc $r $g $b]
}
set image [lrepeat $height [lrepeat $width [colour 250 250 250]]]

proc fill_box {x0 y0 x1 y1 fill} {
  upvar #0 image image width width height height
  set x0 [expr {max(0, int(floor($x0)))}]
  set x1 [expr {min($width - 1, int(floor($x1)))}]
  set y0 [expr {max(0, int(floor($y0)))}]
  set y1 [expr {min($height - 1, int(floor($y1)))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    set row [expr {$height - 1 - $y}]
    for {set x $x0} {$x <= $x1} {incr x} {
      lset image $row $x $fill
    }
  }
}

# Slices, spine column and register band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    fill_box [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [colour 190 190 190]
  }
}
fill_box $column_left 0 $column_right $height [colour 225 225 225]
fill_box $column_left [um [$band_box yMin]] $column_right [um [$band_box yMax]] [colour 205 220 240]

# Wires, M7 blue and M6 red, two pixels wide
set layer_fill [dict create M6 [colour 214 39 40] M7 [colour 31 119 180]]
foreach net $tree_nets {
  foreach path [dict get $net_paths [$net getName]] {
    set previous ""
    foreach point [lindex $path 2] {
      lassign $point layer x y
      if {$previous ne "" && [lindex $previous 0] eq $layer && [dict exists $layer_fill $layer]} {
        lassign $previous - x0 y0
        fill_box [expr {min($x0, $x) - 0.5}] [expr {min($y0, $y) - 0.5}] \
          [expr {max($x0, $x) + 0.5}] [expr {max($y0, $y) + 0.5}] [dict get $layer_fill $layer]
      }
      set previous $point
    }
  }
}

# Buffers black, taps green
foreach inst $buffers {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  fill_box [expr {$x - 1.5}] [expr {$y - 1.5}] [expr {$x + 1.5}] [expr {$y + 1.5}] [colour 0 0 0]
}
foreach tap [concat [dict values $slice_pins] [list [$spine_tap findITerm A]]] {
  lassign [pin_point $tap] x y
  fill_box [expr {$x - 2.5}] [expr {$y - 2.5}] [expr {$x + 2.5}] [expr {$y + 2.5}] [colour 44 160 44]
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
set picture_file [file rootname $::env(OUT_ODB)].png
set channel [open $picture_file wb]
puts -nonewline $channel $png
close $channel
puts "htree: picture $picture_file, $width x $height"
