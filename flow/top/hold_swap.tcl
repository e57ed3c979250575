# hj_gather hold ECO on the routed database by threshold swap
#
# The launching cell of each hold path that is short at FF moves to the next
# slower threshold flavour, where its setup slack at SS leaves room. The
# flavours of a cell share footprint and pins, so the placement and every
# wire stay as routed.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_top_corners
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]

# Extracted parasitics, from a session of their own (flow/top/extract.tcl),
# since extraction in this session would rewrite the wires that this stage
# writes back
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# Shift paths are held in the same pass, so scan_en is free, as in the
# repair stages
unset_case_analysis [get_ports scan_en]
report_corners "swap, before"

# Margins (ps). Going from SLVT to LVT or from LVT to RVT adds 10 to 20 ps
# to a flop's clock-to-output at SS, so a cell is swapped only with 60 ps of
# setup slack through every pin it has.
set hold_margin $::env(HOLD_MARGIN)
set setup_guard 60.0
set slower {SL L L R}

proc worst_setup_through {cell} {
  set worst 1.0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_property $pin direction] eq "output"} {
      set paths [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1]
    }
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return [expr {1e12 * $worst}]
}

set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max [expr {$hold_margin * 1e-12}]]

  # Path objects go stale once a cell is replaced, so the launching cells
  # are collected first
  set starts {}
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set cell [get_cells -of_objects $start]
    dict set starts [get_full_name $cell] $cell
  }
  set path_count [llength $paths]
  unset paths

  set count 0
  dict for {name cell} $starts {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} continue
    if {![dict exists $slower $flavour]} continue
    if {[worst_setup_through $cell] < $setup_guard} continue
    replace_cell $cell $stem[dict get $slower $flavour]
    dict set swapped $name [list $master $cell]
    incr count
  }
  puts "swap: round $round, $path_count hold paths under $hold_margin ps, $count cells swapped"
  if {$count == 0} break
}
puts "swap: [dict size $swapped] cells swapped in all"
dict for {name change} $swapped {
  lassign $change master cell
  puts "swap: $name $master -> [get_property $cell ref_name]"
}

set_case_analysis 0 [get_ports scan_en]
report_corners "swap, after"
report_vt_share

write_db $::env(OUT_ODB)
write_def [file rootname $::env(OUT_ODB)].def
