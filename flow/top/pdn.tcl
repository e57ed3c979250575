# hj_gather power grid: M8/M9 mesh from the bumps, M6/M7 down to the spine rails and the slice straps
source [file dirname [info script]]/setup.tcl
read_top_views slow
source [file dirname [info script]]/grid.tcl
read_db $::env(IN_ODB)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# pdngen counts stripe offsets from the core's origin, which is one row
# above the die's. The horizontal straps are given in die coordinates, like
# the pins beside them and the slice joins, so the core's bottom is taken off.
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing [expr {$m5_gap - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$m6_gap - $m6_width}] \
  -pitch $m6_pitch -offset [expr {$m6_offset - $core_bottom}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_gap - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_gap - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_offset - $core_bottom}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_gap - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset

# Vias. Above M5 the default arrays break the cut spacing rules of the
# deck, so their cut pitch is set by hand.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.1 0.1}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slice joins: every M6 strap that crosses a slice M5 supply strap of its own
# net gets a via there
define_pdn_grid -name slice_joins -voltage_domains CORE -macro -cells hj_slice \
  -orient {R0 MY} -grid_over_boundary
add_pdn_connect -grid slice_joins -layers {M5 M6}

pdngen
source [file dirname [info script]]/joins.tcl

# Each net in one piece, the fixed tap and end cells included
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    error "grid: $net is not one connected grid ($message)"
  }
  puts "grid: $net is one connected grid"
}

# Signals and clock stay below the supply-only layers M8 and M9
set_routing_layers -signal M2-M7 -clock M2-M7

write_db $::env(OUT_ODB)
