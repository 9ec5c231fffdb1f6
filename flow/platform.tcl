# ASAP7 kit files

# Find the kit in the flow scripts, or in a copy named by PLATFORM_DIR
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
  set platform_origin PLATFORM_DIR
} elseif {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set platform_origin FLOW_HOME
} else {
  error "flow: FLOW_HOME is not set, so the ASAP7 kit in FLOW_HOME/platforms/asap7 cannot be found"
}
if {![file isdirectory $platform_dir]} {
  error "flow: the ASAP7 kit folder $platform_dir (from $platform_origin) does not exist"
}
set lib_dir $platform_dir/lib/NLDM

# Layout views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Timing views by corner
# LVT and SLVT carry the logic. The macros have a typical view alone, read at every corner and
# derated in the constraints.
set corner_codes {slow SS typical TT fast FF}
proc corner_libraries {corner} {
  global lib_dir corner_codes
  set code [dict get $corner_codes $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
  return $files
}

# Barred cells
# The small x1p and xp cells crowd the pins. DFFHQx4 and the negative-edge flops have no scan
# twin, and the scan flops go in by script. Clock gates come only from the RTL's wrapper.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*
}

# Wire values, tracks and cells of the kit
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_L
