# ASAP7 views and settings shared by synthesis and both layout levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, as named in Liberty and in cell names. The first one
# gives the flops, ties, taps and fill.
set vt_flavours {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set primary_suffix [dict get $vt_suffix [lindex $vt_flavours 0]]

# Corners by role
set corner_tag {slow SS typical TT fast FF}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# SRAM macros of both levels. The kit ships one typical view of each.
set macro_names {fakeram_256x64 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

proc corner_libs {corner} {
  global lib_dir vt_flavours corner_tag
  set tag [dict get $corner_tag $corner]
  set libs {}
  foreach vt $vt_flavours {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $libs
}

# Cells kept out of mapping and repair. The fractional sizes crowd the pins
# on M1 and M2. DFFHQx4 has no scan twin, so the scan swap could not replace
# it. Scan flops and clock gates are only placed on purpose (scan swap, RTL
# wrappers), never chosen by synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synth_dont_use_cells [concat $dont_use_cells {SDF*_ASAP7* ICG*_ASAP7*}]

# Ties, tap, port buffer and site
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low_cell TIELOx1_ASAP7_75t_$primary_suffix
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set port_driver_cell BUFx4_ASAP7_75t_R
set site asap7sc7p5t

# Placement wants a tap within 30 um along each well, and tapcell alternates
# rows, so 25 um between taps of one row leaves a good margin.
set tap_distance 25

set setrc_file $platform_dir/setRC.tcl
set make_tracks_file $platform_dir/openRoad/make_tracks.tcl
set suppressions_file $platform_dir/liberty_suppressions.tcl
