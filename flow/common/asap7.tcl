set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set site asap7sc7p5t

# threshold flavors
# RVT comes first: synthesis maps to it, so flip-flops and clock buffers are RVT, and repair may pick LVT or SLVT.
set vt_flavors {RVT LVT SLVT}
set vt_tags {RVT R LVT L SLVT SL}

proc cell_lefs {} {
  global platform_dir vt_flavors vt_tags
  set files {}
  foreach vt $vt_flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  return $files
}

# liberty of one flavor at one corner (SS, TT or FF)
proc cell_libs {corner vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

proc all_cell_libs {corner} {
  global vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files {*}[cell_libs $corner $vt]
  }
  return $files
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so flip-flops map to DFFHQN and are swapped to SDFH after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set min_buffer {BUFx2_ASAP7_75t_R A Y}
