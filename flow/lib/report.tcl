proc report_file {name} {
  global build_dir
  file mkdir $build_dir/reports
  return $build_dir/reports/$name
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [list $cells [expr {double($slvt) / $cells}]]
}

proc report_placement {stage} {
  global macro_halo
  set worst [worst_slack -max]
  set total [total_negative_slack -max]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area [expr {[cell_area $block] / $dbu / $dbu}]
  set free_area [expr {[free_area $block [expr {round($macro_halo * $dbu)}]] / $dbu / $dbu}]
  set utilization [expr {$cell_area / $free_area}]
  lassign [slvt_share] cells slvt
  set channel [open [report_file $stage.summary] w]
  puts $channel [format "worst_setup_slack_ps %.1f" $worst]
  puts $channel [format "total_negative_slack_ps %.1f" $total]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "free_area_um2 %.1f" $free_area]
  puts $channel [format "utilization %.3f" $utilization]
  puts $channel "cells $cells"
  puts $channel [format "slvt_share %.3f" $slvt]
  close $channel
  puts [format "stage %s: worst setup slack %.1f ps, tns %.1f ps, utilization %.3f, %d cells, %.1f%% SLVT" \
    $stage $worst $total $utilization $cells [expr {100.0 * $slvt}]]

  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary -sort_by_slack > [report_file $stage.paths]
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 40 -endpoint_path_count 1 -format summary -sort_by_slack > [report_file $stage.registers]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [report_file $stage.timing]
  report_design_area
}

# cells with the placement density over them; at this width the cells are still drawn
proc save_picture {path} {
  file mkdir [file dirname $path]
  save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $path
}
