# Slice power grid: M1 and M2 rails, M5 straps that carry the supply pins

source [file dirname [info script]]/../common/openroad.tcl

read_views slow
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top joins every M5 strap from M6. Pairs are 10.7 um apart, which keeps
# 97% of M5 for signals, and each pair crosses every macro, whose supply pins
# are M4 bars across its width. The first pair stands at the west edge of the
# core, the sixth over the ends of the rows that stop at the ROB macros' halo
# (x = 56.4 um), and the last 3.4 um from the spine edge. With pairs every
# 10.8 um from x = 4.9 um, those row ends and the east edge were 8 and 10.7 um
# of M1 and M2 rail from the nearest VDD strap.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.7 -offset 0.2 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
write_stage pdn
