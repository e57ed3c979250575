# Slice floorplan: outline, macros, rows, taps and pins

source [file dirname [info script]]/../common/openroad.tcl

read_views slow
read_verilog $::env(NETLIST)
link_design $design

source [file dirname [info script]]/scan_swap.tcl

# Outline. The height holds about 950 pins on the east edge at one pin per
# four M4 tracks. The width is set from 53% utilization at RTL freeze. The
# core starts on the macro grid below, so that macros can sit flush with it.
set die_width 115.128
set die_height 190.08
set margin 2.16
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $make_tracks_file

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macros sit on a 2.16 um grid in y, the common multiple of the rows and of
# the M4 tracks, so that their M4 pins lie on tracks.
set macro_grid_y 2.16
set macro_grid_x 0.054
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set key_banks {}
set merge_buffers {}
set rob_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {[string match -nocase *merge* [$inst getName]]} {
        lappend merge_buffers $inst
      } else {
        lappend key_banks $inst
      }
    }
    fakeram7_64x256 {
      lappend rob_macros $inst
    }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set key_banks [lsort -command $by_name $key_banks]
set rob_macros [lsort -command $by_name $rob_macros]
if {[llength $key_banks] != 4 || [llength $merge_buffers] != 1 || [llength $rob_macros] != 2} {
  error "floorplan: expected 4 key banks, 1 merge buffer and 2 ROB macros,\
    found [llength $key_banks], [llength $merge_buffers] and [llength $rob_macros]"
}
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Rows closer than the halo to a macro are cut, and a row piece shorter than
# 14 um is dropped, because it would get no tap. Every gap between a macro
# and the core edge or another macro beside it is therefore either closed or
# wider than 14 um plus two halos.
set halo_x 4.32
set halo_y 2.16
set row_min_width 14.0

# Key banks in a column on the west edge, pins turned inward (east). The
# column is centred in height, one macro grid step between banks.
lassign [master_size [lindex $key_banks 0]] bank_width bank_height
set bank_pitch [expr {ceil($bank_height / $macro_grid_y) * $macro_grid_y}]
set column_height [expr {3 * $bank_pitch + $bank_height}]
set column_y [snap [expr {($core_y0 + $core_y1 - $column_height) / 2}] $macro_grid_y]
foreach bank $key_banks index {0 1 2 3} {
  place_macro -macro_name [$bank getName] -orientation MY \
    -location [list $core_x0 [expr {$column_y + $index * $bank_pitch}]]
}

# ROB macros near the east edge, pins facing the ports. Macro 0 (bytes 0 to
# 31) sits at the south end and macro 1 at the north end, which leaves the
# middle of the edge to the record, gather and read-data wires. The channel
# in front of their pins holds the release and write-buffer registers.
lassign [master_size [lindex $rob_macros 0]] rob_width rob_height
set east_channel 19.0
set rob_x [snap [expr {$core_x1 - $east_channel - $rob_width}] $macro_grid_x]
set rob_south [expr {ceil($core_y0 / $macro_grid_y) * $macro_grid_y}]
set rob_north [expr {floor(($core_y1 - $rob_height) / $macro_grid_y) * $macro_grid_y}]
place_macro -macro_name [[lindex $rob_macros 0] getName] -orientation MY \
  -location [list $rob_x $rob_south]
place_macro -macro_name [[lindex $rob_macros 1] getName] -orientation MY \
  -location [list $rob_x $rob_north]

# Merge buffer in the middle band, level with the gap between the ROB
# macros, pins facing east toward the merger and the gather ports. It keeps
# a full row piece between itself and the key banks.
set merge_x [snap [expr {$core_x0 + $bank_width + 2 * $halo_x + $row_min_width + 0.5}] $macro_grid_x]
set merge_y [snap [expr {($core_y0 + $core_y1 - $bank_height) / 2}] $macro_grid_y]
place_macro -macro_name [[lindex $merge_buffers 0] getName] -orientation MY \
  -location [list $merge_x $merge_y]

foreach inst [concat $key_banks $merge_buffers $rob_macros] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-16s %s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# Pins, all on the east edge on M4, one every four tracks, grouped by
# interface from south to north. Each half of the release data lines up with
# the ROB macro that it is read from. The other groups share the middle of
# the edge with equal gaps, read data first, since it feeds both macros.
set pin_groups {
  release_low rel_data* 0 255
  read {rd_valid rd_slot* rd_beat rd_resp* rd_data*} {} {}
  clock {clk rst_n} {} {}
  scan {scan_en scan_in* scan_out*} {} {}
  record {rec_*} {} {}
  config {cfg_*} {} {}
  result {res_*} {} {}
  gather {gat_*} {} {}
  credit {crd_* evt_*} {} {}
  release {rel_*} {} {}
  release_high rel_data* 256 511
}
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {4 * $track_pitch}]
set pin_length 0.384
set pin_width 0.024

# Groups with a bit range claim their ports first
set placed_ports {}
set group_ports {}
foreach ranged {1 0} {
  foreach {group patterns low high} $pin_groups {
    if {($low ne "") != $ranged} continue
    set ports {}
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {[dict exists $placed_ports $name]} continue
      foreach pattern $patterns {
        if {![string match $pattern $name]} continue
        if {$ranged && (![regexp {\[(\d+)\]$} $name -> bit] || $bit < $low || $bit > $high)} continue
        lappend ports $name
        dict set placed_ports $name $group
        break
      }
    }
    if {![llength $ports]} {
      error "pins: no port for group $group"
    }
    dict set group_ports $group [lsort -dictionary $ports]
  }
}
set groups {}
foreach {group patterns low high} $pin_groups {
  lappend groups $group [dict get $group_ports $group]
}
foreach port [$block getBTerms] {
  if {![dict exists $placed_ports [$port getName]] && [$port getSigType] ni {POWER GROUND}} {
    error "pins: port [$port getName] belongs to no group"
  }
}

proc group_span {ports} {
  upvar pin_pitch pin_pitch
  return [expr {[llength $ports] * $pin_pitch}]
}
proc on_track {y} {
  upvar track_pitch track_pitch track_offset track_offset
  return [expr {round(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
}
proc place_group {ports y} {
  upvar die_width die_width pin_pitch pin_pitch pin_length pin_length pin_width pin_width
  foreach name $ports {
    place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $pin_length / 2}] $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
  return $y
}

set rob_centres {}
foreach macro $rob_macros {
  set box [$macro getBBox]
  lappend rob_centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set low_ports [dict get $groups release_low]
set high_ports [dict get $groups release_high]
set low_start [on_track [expr {[lindex $rob_centres 0] - [group_span $low_ports] / 2}]]
set high_start [on_track [expr {[lindex $rob_centres 1] - [group_span $high_ports] / 2}]]
if {$low_start < 0.5} {
  set low_start [on_track 0.5]
}
if {$high_start + [group_span $high_ports] > $die_height - 0.5} {
  set high_start [on_track [expr {$die_height - 0.5 - [group_span $high_ports]}]]
}
set middle_start [expr {$low_start + [group_span $low_ports]}]
set middle_groups [lrange $groups 2 end-2]
set middle_span 0.0
foreach {group ports} $middle_groups {
  set middle_span [expr {$middle_span + [group_span $ports]}]
}
set spare [expr {$high_start - $middle_start - $middle_span}]
if {$spare < 0} {
  error "pins: the middle groups need [format %.1f $middle_span] um, but only\
    [format %.1f [expr {$high_start - $middle_start}]] um lie between the ROB macros' groups"
}
set gap [expr {$spare / ([llength $middle_groups] / 2 + 1)}]

place_group $low_ports $low_start
set y $middle_start
foreach {group ports} $middle_groups {
  set y [on_track [expr {$y + $gap}]]
  puts [format "pins %-12s %4d from %7.3f" $group [llength $ports] $y]
  set y [place_group $ports $y]
}
place_group $high_ports $high_start
[$block findBTerm clk] setSigType CLOCK
puts [format "pins release_low %4d from %7.3f, release_high %4d from %7.3f, gap %.2f um" \
  [llength $low_ports] $low_start [llength $high_ports] $high_start $gap]

write_stage floorplan
