# A slice database with the buffers of its hold repair taken out, for flat timing before repair (openroad)

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Each hold buffer's loads go back on its input net. The repair names its
# buffers hold*, and a buffer that drives a pin of the block keeps that
# pin's net, which takes the driver instead.
set removed 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "without_hold_buffers: [$inst getName] is not connected"
  }
  odb::dbInst_destroy $inst
  if {[llength [$output getBTerms]] && [llength [$input getBTerms]]} {
    error "without_hold_buffers: [$inst getName] joins two block pins"
  }
  if {[llength [$output getBTerms]]} {
    lassign [list $output $input] input output
  }
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
if {!$removed} {
  error "without_hold_buffers: no hold buffer in $::env(IN_ODB)"
}
puts "without_hold_buffers: $removed hold buffers taken out of $::env(IN_ODB)"
write_db $::env(OUT_ODB)
