# outline
set die_width [snap_up $die_width $site_width]
set die_height [snap_up $die_height [expr {2 * $row_height}]]
set core_west $core_margin
set core_east [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_west $core_margin $core_east $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# bank row
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $map_master] map_width map_height
set banks [macros_by_master $bank_master]
set map [lindex [macros_by_master $map_master] 0]
if {[llength $banks] != 4 || $map eq ""} {
  error "expected four $bank_master and one $map_master"
}
set bank_y [expr {$core_top - $north_band_clear - $macro_halo - $bank_height}]
set bank_top [expr {$bank_y + $bank_height}]

# column B is wider by the map and its halos, so both columns keep the same free area
set free_width [expr {$core_east - $core_west - 4 * $bank_width}]
set column_a [expr {($free_width - $map_width - 2 * $macro_halo) / 2}]
set column_a_west [expr {$core_west + $bank_width}]
set column_a_east [expr {$column_a_west + $column_a}]
set column_b_west [expr {$column_a_east + 2 * $bank_width}]
set column_b_east [expr {$core_east - $bank_width}]

place_macro_instance [lindex $banks 0] $core_west $bank_y MY
place_macro_instance [lindex $banks 1] $column_a_east $bank_y R0
place_macro_instance [lindex $banks 2] [expr {$column_a_east + $bank_width}] $bank_y MY
place_macro_instance [lindex $banks 3] $column_b_east $bank_y R0

# the map stands off bank 3, whose write pins face it across column B
set map_x [expr {$column_b_east - $map_channel - $map_width}]
place_macro_instance $map $map_x [expr {$bank_top - $map_height}] R0

foreach inst [concat $banks [list $map]] {
  set_macro_halo $inst $macro_halo
}

# The bands over and under banks 1 and 2 carry only the nets between the columns, so they have no rows.
# A cell placed there would take the crossing tracks for its own pins and wires.
set band_west [expr {$column_a_east - $macro_halo}]
set band_east [expr {$column_b_west + $macro_halo}]
cut_rows_in_region $band_west $bank_top $band_east $die_height
cut_rows_in_region $band_west 0 $band_east $bank_y

# pins
set cluster_ports [port_names cluster_*]
set notify_ports [port_names cluster_notify_*]
set request_ports [ports_except $cluster_ports $notify_ports]
set drain_low {}
set drain_high {}
foreach name [port_names drain_data*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 128} {
    lappend drain_low $name
  } else {
    lappend drain_high $name
  }
}
set drain_side [ports_except [port_names drain_*] [concat $drain_low $drain_high]]
set control_ports [ports_except [port_names *] [concat $cluster_ports [port_names drain_*] core_clk]]

# South pins stand under the column whose logic they serve, the drain's sideband under column A beside the
# header register, and the configuration, status, capture, BIST and scan ports under column B beside the
# descriptor table and the walker. The clock pin stays in the middle, where clock.tcl splits the columns.
set middle [expr {($column_a_east + $column_b_west) / 2}]
set drain_split [expr {$column_a_west + 10.0}]
place_pin_at core_clk $pin_layer_vertical bottom $middle
place_pin_row $drain_low $pin_layer_vertical bottom $core_west $drain_split
place_pin_row $drain_side $pin_layer_vertical bottom $drain_split $column_a_east
place_pin_row $control_ports $pin_layer_vertical bottom $column_b_west $map_x
place_pin_row $drain_high $pin_layer_vertical bottom $map_x $core_east
place_pin_row $request_ports $pin_layer_vertical top $core_west $column_a_east
place_pin_row $notify_ports $pin_layer_vertical top $column_b_west $map_x

# taps and endcaps, with rows cut back to the halos
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
stage_log "scan flops swapped: [swap_scan_flops scan_en $scan_exclude_patterns]"

# Each hold register and its clock gate are kept in their own column beside the bank pins that they write,
# so that a gated clock stays in one column and the half_data bus crosses in the north band. The groups are
# filled after the scan swap, which replaces the flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_south [expr {($bank_y + $bank_top) / 2 - 15.0}]
foreach side {a b} hold_west [list [expr {$column_a_east - $macro_halo - 8.0}] [expr {$column_b_west + $macro_halo}]] {
  set region [odb::dbRegion_create $block hold_$side]
  odb::dbBox_create $region [expr {round($hold_west * $dbu)}] [expr {round($hold_south * $dbu)}] \
    [expr {round(($hold_west + 8.0) * $dbu)}] [expr {round(($hold_south + 30.0) * $dbu)}]
  set group [odb::dbGroup_create $region hold_$side]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match "u_bank_buffer.hold_${side}_data\\\[*\\\]_reg" $name]
        || $name eq "u_bank_buffer.u_hold_${side}_gate.u_cell"} {
      $group addInst $inst
    }
  }
  stage_log "[llength [$group getInsts]] cells held in column [string toupper $side]"
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name slice -voltage_domains Core -pins M6
add_pdn_stripe -grid slice -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $core_strap_m5_pitch -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.5

# The last periodic M6 pair lies 3.3 um below the core top, which is too far for the busy north band. One
# more pair is therefore placed at the top edge.
add_pdn_stripe -grid slice -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch \
  -offset [expr {$core_top - $core_margin - 1.06}] -number_of_straps 1

# The rows beside the map end 4 to 5 um past the nearest strap, and the map's clock buffers stand at those ends.
# One more pair is therefore placed at the row ends on each side of the map, over the map and its halo only.
set pair_west [expr {$map_x - $macro_halo - $map_pair_inset}]
set pair_pitch [expr {$map_width + 2 * ($macro_halo + $map_pair_inset)}]
add_pdn_stripe -grid slice -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $pair_pitch \
  -offset [expr {$pair_west - $core_west}] -number_of_straps 2

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# macro power pins on M4 get their own M5 straps, clear of the macro edges
# The grid halo below the banks is smaller than the placement halo, so that the south band's straps reach
# its top rail, which has no other via between the columns.
set grid_halo [list $macro_halo $grid_halo_south $macro_halo $macro_halo]
define_pdn_grid -name memories -macro -cells $bank_master -voltage_domains Core -halo $grid_halo
add_pdn_stripe -grid memories -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# the map draws twice the current of a bank from half its width
define_pdn_grid -name map -macro -cells $map_master -voltage_domains Core -halo $grid_halo
add_pdn_stripe -grid map -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $map_strap_pitch -offset 1.0
add_pdn_connect -grid map -layers {M4 M5}
add_pdn_connect -grid map -layers {M5 M6}

# M5 blockages above and below the map stop the side pairs while pdngen runs, so that the logic of column B
# keeps its M5 tracks there. They are removed once the grid is built. Their edges lie midway between two rails
# outside the halo, because pdngen drops the vias of a rail at the very end of a strap (PDN-0195).
set halo_rows_south [expr {floor(($bank_top - $map_height - $macro_halo - $core_margin) / $row_height)}]
set halo_rows_north [expr {ceil(($bank_top + $macro_halo - $core_margin) / $row_height)}]
set pair_south [expr {$core_margin + ($halo_rows_south + 0.5) * $row_height}]
set pair_north [expr {$core_margin + ($halo_rows_north - 0.5) * $row_height}]
set pair_layer [[ord::get_db_tech] findLayer M5]
set pair_blockages {}
foreach x [list $pair_west [expr {$pair_west + $pair_pitch}]] {
  foreach {south north} [list 0 $pair_south $pair_north $die_height] {
    lappend pair_blockages [odb::dbObstruction_create $block $pair_layer \
      [expr {round(($x - $strap_m5_width) * $dbu)}] [expr {round($south * $dbu)}] \
      [expr {round(($x + 0.072 + 2 * $strap_m5_width) * $dbu)}] [expr {round($north * $dbu)}]]
  }
}
pdngen
foreach blockage $pair_blockages {
  odb::dbObstruction_destroy $blockage
}
