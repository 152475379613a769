set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# threshold flavours, first one gives flops and clock buffers
set vt_tags {L R SL}
set vt_main [lindex $vt_tags 0]

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc kit_liberty {corner} {
  global kit_lib_dir vt_tags
  set files {}
  foreach tag $vt_tags {
    set vt ${tag}VT
    lappend files $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_flop_liberty {corner} {
  global kit_lib_dir vt_main
  return $kit_lib_dir/asap7sc7p5t_SEQ_${vt_main}VT_${corner}_nldm_220123.lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high [list TIEHIx1_ASAP7_75t_$vt_main H]
set tie_low [list TIELOx1_ASAP7_75t_$vt_main L]
set tap_cell TAPCELL_ASAP7_75t_$vt_main
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

proc macro_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

proc macro_liberty {name} {
  global kit_lib_dir
  return $kit_lib_dir/$name.lib
}
