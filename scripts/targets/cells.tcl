# Hold buffer area or SLVT share of one level's standard cells, from its database or netlist (openroad)

source [file dirname [info script]]/verdict.tcl
source [file dirname [info script]]/../../flow/common/platform.tcl

set level $::env(TARGET_LEVEL)
set measure $::env(TARGET_MEASURE)
set input $::env(TARGET_INPUT)
set key ${level}_$measure
set limits {hold_buffers 10.0 slvt 25.0}
set limit [dict get $limits $measure]
set limit_text "at most [format %.0f $limit]%"

if {![file readable $input]} {
  unmeasured $key $limit_text "no $input"
}

# Database, or a netlist on the kit's LEFs (and the slice abstract at the top)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$level eq "hj_gather"} {
    read_lef $::env(TARGET_SLICE_LEF)
  }
  read_verilog $input
  link_design $level
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  unmeasured $key $limit_text "$input does not hold $level"
}

# Standard cells without taps, fill and decaps. Macros and slices are blocks.
# Hold buffers are the cells that repair_timing -hold names hold<N> and the
# delay cells that the slice's global route puts on scan inputs (hold_delay_<N>).
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold(_delay_)?\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {_SL$} [$master getName]]} {
    incr slvt_cells
  }
}
if {!$cells} {
  unmeasured $key $limit_text "no standard cells in $input"
}

switch $measure {
  hold_buffers {
    set share [expr {100.0 * $hold_area / $cell_area}]
    set detail [format "%d hold cells, %.1f of %.1f um2 of standard cells, in %s" \
      $hold_cells $hold_area $cell_area $input]
  }
  slvt {
    set share [expr {100.0 * $slvt_cells / $cells}]
    set detail [format "%d of %d standard cells, taps and fill not counted, in %s" $slvt_cells $cells $input]
  }
}
verdict $key [expr {$share <= $limit}] [format %.2f%% $share] $limit_text $detail
