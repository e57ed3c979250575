# Cells that repair dropped on the route of a long net over a slice, where
# there are no rows, are pulled onto the nearest edge of the spine column
# first, because the detailed placer searches only about 27 um to either side
proc pull_into_column {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set column_left [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
  set column_right [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
  set pulled 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set limit [expr {$column_right - [[$inst getMaster] getWidth]}]
    if {$x < $column_left || $x > $limit} {
      $inst setLocation [expr {min(max($x, $column_left), $limit)}] $y
      incr pulled
    }
  }
  puts "column: $pulled cells pulled into the spine column"
}
