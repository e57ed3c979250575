# Netlist and placement-estimate SPEF of a database, for flat timing before the routed views exist (openroad)

source [file dirname [info script]]/../../flow/common/platform.tcl
source $suppressions_file

read_db $::env(IN_ODB)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT_NETLIST)

foreach lib [concat [corner_libs slow] $macro_libs] {
  read_liberty $lib
}
if {$::env(LEVEL) eq "top"} {
  read_liberty $::env(SLICE_LIB)
}

# The estimate uses the wire settings of each level's flow: the slice's
# clock on M4 and M5, the top's long signals and its H-tree on M6
source $setrc_file
switch $::env(LEVEL) {
  slice { set_wire_rc -clock -layers {M4 M5} }
  top { set_wire_rc -layer M6 }
}
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
