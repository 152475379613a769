set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/kit.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/lib/query.tcl

proc read_physical_views {} {
  global tech_lef cell_lefs macro_names block_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach name $macro_names {
    read_lef [macro_lef $name]
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

proc read_timing_views {} {
  global macro_names block_views
  foreach lib [kit_liberty SS] {
    read_liberty $lib
  }
  foreach name $macro_names {
    read_liberty [macro_liberty $name]
  }
  foreach lib $block_views {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}

proc set_parasitics_model {} {
  global kit_dir signal_layers clock_layers
  source $kit_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_stage {stage} {
  global build_dir
  read_timing_views
  read_db $build_dir/$stage.odb
  read_constraints
  set_parasitics_model
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

proc stage_log {text} {
  puts "stage: $text"
}
