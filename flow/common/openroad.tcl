# OpenROAD session setup shared by both levels

source [file dirname [info script]]/platform.tcl
source $suppressions_file

set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# Technology, cells and macros, then the Liberty of the named corners. The
# macros have only a typical view, which every corner reads.
proc read_views {corners} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [corner_libs $corners] $macro_libs] {
      read_liberty $lib
    }
  }
}

# Share of cells in each threshold flavour, from the cell name's suffix
proc report_vt_share {} {
  set count {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
      dict incr count $suffix
      incr total
    }
  }
  foreach suffix {L R SL} {
    puts [format "vt %-2s %6d cells %5.1f%%" $suffix [dict get $count $suffix] \
      [expr {100.0 * [dict get $count $suffix] / max(1, $total)}]]
  }
  return [expr {100.0 * [dict get $count SL] / max(1, $total)}]
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
