# Flat timing of hj_gather with the slice netlist in every slice instance, one mode and one corner a session

source [file dirname [info script]]/../flow/common/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
file mkdir $out_dir

# Figures go to summary.txt, in ps
set figure_tag "flat timing"
source [file dirname [info script]]/figures.tcl
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Inputs
# Without parasitics every net is timed as pin load alone, which is only good
# for trying the script out, so that has to be asked for by name.
set without_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
set inputs [expr {[info exists ::env(FLAT_INPUTS)] && $::env(FLAT_INPUTS) ne "" ? $::env(FLAT_INPUTS) : "routed"}]
set files [list $top_netlist $slice_netlist]
if {!$without_spef} {
  set top_spef $::env(FLAT_TOP_SPEF)
  set slice_spef $::env(FLAT_SLICE_SPEF)
  lappend files $top_spef $slice_spef
}
foreach file $files {
  if {![file readable $file]} {
    fail "no $file"
  }
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {![dict exists $corner_tag $corner] || $corner eq "typical"} {
  fail "corner must be slow or fast, not $corner"
}
puts "flat timing: $mode at $corner ([dict get $corner_tag $corner]), [sta::thread_count] threads"
figure mode $mode
figure corner $corner
figure inputs $inputs
figure parasitics [expr {$without_spef ? "none" : "spef"}]

# Cells and SRAMs. The SRAMs have only their typical view, which every corner reads.
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# Netlists
read_verilog $slice_netlist
read_verilog $top_netlist
link_design hj_gather
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    fail "no instance $slice in $top_netlist"
  }
}

# Parasitics
if {$without_spef} {
  set parasitics "none, pin loads only (development run)"
} else {
  read_spef $top_spef

  # A placement estimate puts the H-tree's wide M6 and M7 wires on the
  # average wire, which made the slice pins 90 ps later than the spine tap.
  # The tree's own extraction is read over it, so its nets are timed as
  # drawn.
  if {[info exists ::env(FLAT_TREE_SPEF)] && $::env(FLAT_TREE_SPEF) ne ""} {
    if {![file readable $::env(FLAT_TREE_SPEF)]} {
      fail "no $::env(FLAT_TREE_SPEF)"
    }
    read_spef $::env(FLAT_TREE_SPEF)
    figure tree_parasitics $::env(FLAT_TREE_SPEF)
  }
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  set parasitics "$top_spef, $slice_spef in each slice"
}
puts "flat timing: parasitics $parasitics"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $out_dir/annotation.txt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers in the annotation report"
}
figure unannotated_drivers $unannotated

# Unused SRAM outputs, dummy clock loads and unused input ports drive nothing
# and have no parasitics. Any other driver without them is a gap in the SPEF.
set loaded 0
foreach line [expr {$without_spef ? {} : [lrange [split $annotation "\n"] 1 end]}] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
figure unannotated_loads $loaded

# Constraints of the mode, with the clocks propagated. Note that sta finds no
# blocks here, so the port budgets count from the mean arrival over every
# register of the flat design, slice flops and SRAMs included, where the
# top's sign-off takes the spine's registers alone.
set ::clock_tree_built 1
read_sdc constraints/hj_gather_$mode.sdc

# The top's constraints see each slice as one block, so they derate no SRAM.
# Flat, the SRAMs are timed from their typical view, and they get the 10%
# that the slice's own constraints give them.
set srams [get_lib_cells [lmap name $macro_names {string cat */ $name}]]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams


# Whole design
foreach {check side} {setup max hold min} {
  figure ${check}_wns [ps [sta::worst_slack_cmd $side]]
  figure ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} {
    fail "no $check path"
  }
  figure ${check}_worst_from [get_full_name [get_property $worst startpoint]]
  figure ${check}_worst_to [get_full_name [get_property $worst endpoint]]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $out_dir/$check.txt
}

# Boundary paths
# Every path that crosses a slice pin other than the clock, from either side.
# A chain of scan flops that runs from one slice to the next crosses two.
set boundary_pins {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary_pins $pin
    }
  }
}
proc inside_slice {pin} {
  return [regexp {^u_slice[0-7]/} [get_full_name $pin]]
}
foreach {check side} {setup max hold min} {
  set worst {}
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -through $boundary_pins -path_delay $side -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set from [expr {[inside_slice [get_property $path startpoint]] ? "slice" : "spine"}]
    set to [expr {[inside_slice [get_property $path endpoint]] ? "slice" : "spine"}]
    set direction ${from}_to_$to
    if {![dict exists $worst $direction] || $slack < [dict get $worst $direction]} {
      dict set worst $direction $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {![dict size $worst]} {
    fail "no $check path crosses a slice pin"
  }
  figure boundary_${check}_wns [format %.1f [tcl::mathfunc::min {*}[dict values $worst]]]
  figure boundary_${check}_tns [format %.1f $total]
  figure boundary_${check}_failing $failing
  foreach direction [lsort [dict keys $worst]] {
    figure boundary_${check}_wns_$direction [format %.1f [dict get $worst $direction]]
  }
  report_checks -through $boundary_pins -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $out_dir/boundary_$check.txt
}

# Worst hold path across the boundary with both clock paths pin by pin, to
# find where they split
report_checks -through $boundary_pins -path_delay min -group_path_count 1 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pin} -digits 1 > $out_dir/boundary_hold_clock.txt

# Port groups
# Every slice pin but the clock falls in exactly one group, by its prefix.
# Each group of each instance is its own -through query, so that a path
# counts for every group it crosses and not only for the worst one at its
# endpoint. A group without a path is written as none.
set port_groups {rec res gat rd rel crd cfg evt scan rst}
proc through_paths {pins side} {
  set worst ""
  set failing 0
  set paths [find_timing_paths -through $pins -path_delay $side -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  return [list [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [llength $paths] $failing]
}

set started [clock seconds]
set channel [open $out_dir/port_groups.txt w]
puts $channel "# Paths through the slice port groups, written by scripts/flat_timing.tcl"
puts $channel "# pins INSTANCE GROUP INPUTS OUTPUTS"
puts $channel "# group INSTANCE GROUP CHECK WORST_PS ENDPOINTS FAILING"
puts $channel "# boundary INSTANCE DIRECTION CHECK WORST_PS ENDPOINTS FAILING"
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "inputs $inputs"
foreach slice $slices {
  set pins [lmap pin [get_pins $slice/*] {expr {[string match */clk [get_full_name $pin]] ? [continue] : $pin}}]
  set grouped {}
  foreach group $port_groups {
    set members [lmap pin $pins {expr {[string match $slice/${group}_* [get_full_name $pin]] ? $pin : [continue]}}]
    if {![llength $members]} {
      fail "no ${group}_ pin on $slice"
    }
    set input_count 0
    foreach pin $members {
      dict set grouped [get_full_name $pin] $group
      if {[get_property $pin direction] eq "input"} {
        incr input_count
      }
    }
    puts $channel [join [list pins $slice $group $input_count [expr {[llength $members] - $input_count}]]]
    foreach {check side} {setup max hold min} {
      puts $channel [join [concat group $slice $group $check [through_paths $members $side]]]
    }
  }
  set ungrouped [lmap pin $pins {expr {[dict exists $grouped [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
  if {[llength $ungrouped]} {
    fail "slice pins in no port group: $ungrouped"
  }

  # Hold across this instance's pins by direction. A scan path from one
  # slice into the next counts at both.
  set directions {slice_to_spine {} spine_to_slice {} slice_to_slice {}}
  foreach path [find_timing_paths -through $pins -path_delay min -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set from [expr {[inside_slice [get_property $path startpoint]] ? "slice" : "spine"}]
    set to [expr {[inside_slice [get_property $path endpoint]] ? "slice" : "spine"}]
    dict lappend directions ${from}_to_$to [get_property $path slack]
  }
  dict for {direction slacks} $directions {
    set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        incr failing
      }
    }
    puts $channel [join [list boundary $slice $direction hold $worst [llength $slacks] $failing]]
  }
}
close $channel
puts "flat timing: port groups in $out_dir/port_groups.txt, [expr {[clock seconds] - $started}] s"

# Clock arrivals
# Late arrival of the rising edge at every register of clk, counted from the
# clk port. Clock gates are not sinks. The SRAMs are kept apart, since the
# slice hangs them early on purpose. In shift, OpenSTA passes no edge through
# a clock gate whose test enable is held high, so the registers behind the
# gates have no arrival there and are only counted.
set port_arrival [get_property [sta::find_pin clk] arrival_max_rise]
set groups {spine {} slice {} sram {}}
set by_slice {}
set latest ""
set unreached 0
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]
  if {[string match ICG* $cell]} continue
  set arrival [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
  if {abs($arrival) > 1e9} {
    incr unreached
    continue
  }
  set name [get_full_name $pin]
  if {$cell in $macro_names} {
    dict lappend groups sram $arrival
  } elseif {[regexp {^(u_slice[0-7])/} $name -> slice]} {
    dict lappend groups slice $arrival
    dict lappend by_slice $slice $arrival
  } else {
    dict lappend groups spine $arrival
  }
  if {$cell ni $macro_names && ($latest eq "" || $arrival > [lindex $latest 1])} {
    set latest [list $name $arrival]
  }
}
figure clock_port_arrival [format %.1f $port_arrival]
figure clock_unreached $unreached
set flops [concat [dict get $groups spine] [dict get $groups slice]]
if {![llength [dict get $groups spine]] || ![llength [dict get $groups slice]]} {
  fail "clk reaches no register in the spine or in the slices"
}
proc spread {name values} {
  figure ${name}_count [llength $values]
  figure ${name}_min [format %.1f [tcl::mathfunc::min {*}$values]]
  figure ${name}_max [format %.1f [tcl::mathfunc::max {*}$values]]
  figure ${name}_mean [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
spread clock_flops $flops
spread clock_spine [dict get $groups spine]
spread clock_slice [dict get $groups slice]
if {[llength [dict get $groups sram]]} {
  spread clock_sram [dict get $groups sram]
}
dict for {slice values} $by_slice {
  figure clock_${slice}_max [format %.1f [tcl::mathfunc::max {*}$values]]
}
figure clock_insertion [format %.1f [tcl::mathfunc::max {*}$flops]]
figure clock_skew [format %.1f [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
figure clock_latest_flop [lindex $latest 0]
report_clock_latency -clock clk > $out_dir/latency.txt

write_summary $out_dir/summary.txt
puts "flat timing: figures in $out_dir/summary.txt"
