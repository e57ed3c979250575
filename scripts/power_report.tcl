# Power of one level at one corner with the workload's activity, one session each

source [file dirname [info script]]/../flow/common/platform.tcl

# Figures go to summary.txt, power in mW
set figure_tag power
source [file dirname [info script]]/figures.tcl

# Inputs
foreach name {POWER_LEVEL POWER_CORNER POWER_OUT POWER_NETLIST POWER_SPEF POWER_ACTIVITY POWER_SRAM_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set out_dir $::env(POWER_OUT)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set sram_budget_mw $::env(POWER_SRAM_MW)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
if {$level ni {slice top}} {
  fail "unknown level $level"
}
if {$corner ni {typical slow}} {
  fail "corner must be typical or slow, not $corner"
}
set files [list $netlist $spef $activity]
if {$level eq "top"} {
  foreach name {POWER_SLICE_NETLIST POWER_SLICE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  set slice_netlist $::env(POWER_SLICE_NETLIST)
  set slice_spef $::env(POWER_SLICE_SPEF)
  lappend files $slice_netlist $slice_spef
}
foreach file $files {
  if {![file readable $file]} {
    fail "no $file"
  }
}
file mkdir $out_dir
puts "power: $level at $corner ([dict get $corner_tag $corner]), [sta::thread_count] threads"
figure level $level
figure corner $corner
figure netlist $netlist
figure parasitics $spef

# Libraries. The SRAMs have only their typical view, which every corner reads.
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# Netlists and parasitics. The top carries the slice netlist and its
# extraction in every slice instance, so all eight slices are counted.
if {$level eq "slice"} {
  read_verilog $netlist
  link_design hj_slice
  read_spef $spef
  set sdc constraints/hj_slice_func.sdc
} else {
  read_verilog $slice_netlist
  read_verilog $netlist
  link_design hj_gather
  read_spef $spef
  foreach slice $slices {
    if {[get_cells -quiet $slice] eq ""} {
      fail "no instance $slice in $netlist"
    }
    read_spef -path $slice $slice_spef
  }
  figure slice_parasitics $slice_spef
  set sdc constraints/hj_gather_func.sdc
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers in the parasitic annotation report"
}
figure parasitics_unannotated_drivers $unannotated

# Functional mode with the clocks propagated
set ::clock_tree_built 1
read_sdc $sdc
figure constraints $sdc
set period [get_property [get_clocks clk] period]

# Activity
# Each line gives a pin, input port or named net, toggles per clk cycle and
# the duty. A named net sets its driver unless a register, clock gate or
# SRAM line has set that pin already. Clock ports keep their clock's
# activity.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open $activity r]
set counts {pin 0 port 0 net 0 missing 0 skipped 0 clock_port 0}
set annotated [dict create]
set cycles ""
set window ""
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line " "]
  if {[lindex $fields 0] eq "cycles"} {
    set cycles [lindex $fields 1]
    continue
  }
  if {[lindex $fields 0] eq "window_ps"} {
    set window [lindex $fields 1]
    continue
  }
  if {[llength $fields] != 4 || [lindex $fields 0] ni {pin port net}} {
    fail "unparsed activity line: $line"
  }
  lassign $fields kind name toggles duty
  switch $kind {
    pin {
      set object [get_pins -quiet $name]
    }
    port {
      set object [get_ports -quiet $name]
    }
    net {
      set object [get_nets -quiet $name]
      if {[llength $object] == 1} {
        set object [get_pins -quiet -of_objects $object -filter "direction == output && is_hierarchical == 0"]
        if {[llength $object] != 1 || [dict exists $annotated [get_full_name $object]]} {
          dict incr counts skipped
          continue
        }
      }
    }
  }
  if {[llength $object] != 1} {
    dict incr counts missing
    continue
  }
  set density [expr {$toggles / $period}]
  if {$kind eq "port"} {
    if {$name in $clock_ports} {
      dict incr counts clock_port
      continue
    }
    set_power_activity -input_ports $object -density $density -duty $duty
  } else {
    set_power_activity -pins $object -density $density -duty $duty
    dict set annotated [get_full_name $object] [list $object $density]
  }
  dict incr counts $kind
}
close $channel
if {$cycles eq "" || $window eq ""} {
  fail "no cycle count or window in $activity"
}
figure activity_file $activity
figure activity_cycles $cycles
figure activity_window_ps $window
dict for {kind count} $counts {
  figure activity_${kind}_lines $count
}
if {[dict get $counts missing] > 0} {
  fail "[dict get $counts missing] activity lines name nothing in the design"
}
if {[dict get $counts pin] == 0} {
  fail "no pin took an activity"
}

# Power
report_power -digits 4 > $out_dir/power.txt
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 4 * [llength $groups]} {
  fail "design_power gave [llength $values] values, not [expr {4 * [llength $groups]}]"
}
set index 0
foreach group $groups {
  foreach part {internal switching leakage total} {
    if {$group ne "pad"} {
      figure ${group}_${part}_mw [format %.4f [expr {[lindex $values $index] * 1e3}]]
    }
    incr index
  }
}
set design_total [lindex $values 3]
if {$design_total <= 0} {
  fail "total power is not positive"
}

# Slices within the top
if {$level eq "top"} {
  report_power -instances [get_cells $slices] -digits 4 > $out_dir/slices.txt
  set slices_total 0.0
  foreach slice $slices {
    set total [lindex [sta::instance_power [get_cells $slice] [sta::cmd_scene]] 3]
    figure ${slice}_total_mw [format %.4f [expr {$total * 1e3}]]
    set slices_total [expr {$slices_total + $total}]
  }
  figure slices_total_mw [format %.4f [expr {$slices_total * 1e3}]]
  figure spine_total_mw [format %.4f [expr {($design_total - $slices_total) * 1e3}]]
}

# SRAM budget
# The kit's fake SRAM views carry a rough energy table, so the IR budget
# counts each macro at the figure given for it instead. The macro group
# holds the SRAMs alone, since the slices are read as netlists.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] == 0} {
  fail "no SRAM macro in the design"
}
report_power -instances $srams -digits 4 > $out_dir/srams.txt
set sram_power [lindex $values 19]
figure sram_count [llength $srams]
figure sram_budget_mw [format %.1f [expr {[llength $srams] * $sram_budget_mw}]]
figure total_with_sram_budget_mw [format %.4f [expr {($design_total - $sram_power) * 1e3 + [llength $srams] * $sram_budget_mw}]]

# Annotation coverage
# Every driver of the design (leaf outputs and input ports), by where its
# activity came from: the dump, its clock, or propagation from the inputs
# of its cell.
set origins [dict create]
set drivers 0
foreach pin [get_pins -quiet -hierarchical -filter "direction == output && is_hierarchical == 0" *] {
  dict incr origins [lindex [get_property $pin activity] 2]
  incr drivers
}
foreach port [all_inputs] {
  dict incr origins [lindex [get_property [sta::find_pin [get_full_name $port]] activity] 2]
  incr drivers
}
figure drivers $drivers
foreach origin [lsort [dict keys $origins]] {
  figure drivers_$origin [dict get $origins $origin]
}
set from_dump [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]
figure drivers_annotated_pct [format %.2f [expr {100.0 * $from_dump / $drivers}]]

# Dropped annotations
# OpenSTA seeds activity at the inputs and the register outputs only, so it
# drops what the dump gives for the SRAM read data, and those nets count no
# switching. We estimate it here from the dump's toggles and the extracted
# net capacitance, at C V^2 / 2 a transition, and leave it out of the totals.
set library [lindex [get_libs *SEQ*] 0]
set voltage [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions $library]]
set dropped 0
set dropped_power 0.0
dict for {name entry} $annotated {
  lassign $entry pin density
  if {[lindex [get_property $pin activity] 2] eq "user"} continue
  incr dropped
  set capacitance [sta::Net_capacitance [get_nets -of_objects $pin] [sta::cmd_scene] max]
  set dropped_power [expr {$dropped_power + 0.5 * $capacitance * $voltage * $voltage * $density * [sta::time_sta_ui 1.0]}]
}
figure voltage [format %.3f $voltage]
figure activity_dropped_pins $dropped
figure dropped_switching_estimate_mw [format %.4f [expr {$dropped_power * 1e3}]]

write_summary $out_dir/summary.txt
puts "power: figures in $out_dir/summary.txt"
