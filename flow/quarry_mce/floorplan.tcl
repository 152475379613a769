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

# slices: four columns on three bump pitches, mirrored about the spine so that every slice sees one bump pattern
set slices [macros_by_master $block_master]
if {[llength $slices] != 8} {
  error "expected eight $block_master instances, found [llength $slices]"
}
lassign [master_size $block_master] slice_width slice_height
set spine_centre [expr {$die_height / 2}]
set spine_south [expr {$spine_centre - $spine_height / 2}]
set spine_north [expr {$spine_centre + $spine_height / 2}]
# x on the M5 pitch keeps every slice pin on a track of the top
set pitch [microns [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch]]
for {set column 0} {$column < 4} {incr column} {
  set x [snap_down [expr {$slice_west + $column * $slice_step}] $pitch]
  place_macro_instance [lindex $slices $column] $x $spine_north R0
  place_macro_instance [lindex $slices [expr {$column + 4}]] $x [expr {$spine_south - $slice_height}] MX
}
foreach slice $slices {
  set_macro_halo $slice $macro_halo
}

# cluster ports straight above or below the slice pin that each one feeds
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> index
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  foreach name [port_names cluster${index}_*] {
    set pin [string map [list cluster${index}_ cluster_] $name]
    set box [[$slice findITerm $pin] getBBox]
    place_pin_at $name $pin_layer_vertical $edge [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}

# east edge: drain above the spine, clocks and resets on it, control and test below it
# the handshake pins come first, nearest the spine where the merge tree ends, then header and data
set drain_handshake [concat [port_names drain_ready] [port_names drain_valid] [port_names drain_first] [port_names drain_last]]
set drain_ports [concat $drain_handshake [ports_except [port_names drain_*] $drain_handshake]]
set spine_ports [concat [port_names cfg_clk] [port_names *_rst_n] [port_names freeze_*]]
set south_ports [ports_except [port_names *] [concat [port_names cluster*] $drain_ports $spine_ports core_clk]]
set half [expr {[llength $spine_ports] / 2}]
place_pin_at core_clk $pin_layer_horizontal right $spine_centre
place_pin_row [lrange $spine_ports 0 [expr {$half - 1}]] $pin_layer_horizontal right $spine_south [expr {$spine_centre - 2}]
place_pin_row [lrange $spine_ports $half end] $pin_layer_horizontal right [expr {$spine_centre + 2}] $spine_north
# The drain pins stand three tracks apart from the spine up, since the port's output paths pass a mux after
# their registers: spread over the whole edge, the far pins lay 100 um from the merge tree's end.
set drain_pitch [microns [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]]
set drain_top [expr {$spine_north + 3 * $drain_pitch * [llength $drain_ports]}]
place_pin_row $drain_ports $pin_layer_horizontal right $spine_north $drain_top
place_pin_row $south_ports $pin_layer_horizontal right $core_margin $spine_south

# taps and endcaps, with rows cut back to the halos
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
stage_log "scan flops swapped: [swap_scan_flops scan_en $scan_exclude_patterns]"

# Each column's reset register stands in the spine at its column, so that its wires to the column's slices
# are short and the long wire from the synchronizer in the east region has a whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^g_column\[(\d)\]\.core_reset_copy_reg$} [string map {\\ ""} [$inst getName]] -> column]} {
    dict set reset_registers $column $inst
  }
}
if {[dict size $reset_registers] != 4} {
  error "expected four column reset registers, found [dict size $reset_registers]"
}
dict for {column inst} $reset_registers {
  set box [[lindex $slices $column] getBBox]
  set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set region [odb::dbRegion_create $block reset_column_$column]
  odb::dbBox_create $region [expr {round(($centre - 5.0) * $dbu)}] [expr {round(($spine_centre - 5.0) * $dbu)}] \
    [expr {round(($centre + 5.0) * $dbu)}] [expr {round(($spine_centre + 5.0) * $dbu)}]
  [odb::dbGroup_create $region reset_column_$column] addInst $inst
}

# The port node's input ready registers take drain_ready 550 ps into the cycle and drive the spine stage and
# merge node far west of it, so they stand beside the drain_ready pin and the long wire gets a whole cycle.
proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      dict set found [string map {\\ ""} [$inst getName]] $inst
    } elseif {$depth > 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [dict merge $found [registers_after [$output getNet] [expr {$depth - 1}]]]
        }
      }
    }
  }
  return $found
}
set ready_registers [dict filter [registers_after [[$block findBTerm drain_ready] getNet] 12] key *ready_reg]
if {[dict size $ready_registers] != 2} {
  error "expected the drain port's two input ready registers after drain_ready, found [dict keys $ready_registers]"
}
set east [expr {$die_width - $core_margin}]
set region [odb::dbRegion_create $block drain_readies]
odb::dbBox_create $region [expr {round(($east - 16.0) * $dbu)}] [expr {round(($spine_north - 6.0) * $dbu)}] \
  [expr {round(($east - 2.0) * $dbu)}] [expr {round(($spine_north + 6.0) * $dbu)}]
set group [odb::dbGroup_create $region drain_readies]
foreach inst [dict values $ready_registers] {
  $group addInst $inst
}
stage_log "drain ready registers by the drain_ready pin: [dict keys $ready_registers]"

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 to M6 as in the slice, for the spine, channels and east region, and M7 across the slices
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.5
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -spacing 0.5 -pitch $strap_m7_pitch -offset 2.0

# M8 rows and M9 columns from the bump table, which must match this outline
source [file join $flow_dir quarry_mce bumps.tcl]
if {abs([lindex $bump_outline 0] - $die_width) > 0.001 || abs([lindex $bump_outline 1] - $die_height) > 0.001} {
  error "flow/quarry_mce/bumps.tcl is for a die of $bump_outline, not $die_width x $die_height; run python3 scripts/bumps.py"
}
foreach strap $bump_straps_m8 {
  lassign $strap net y
  add_pdn_stripe -grid top -layer M8 -nets $net -width $strap_top_width -number_of_straps 1 \
    -pitch $die_height -offset [expr {$y - $core_margin}]
}
foreach strap $bump_straps_m9 {
  lassign $strap net x
  add_pdn_stripe -grid top -layer M9 -nets $net -width $strap_top_width -number_of_straps 1 \
    -pitch $die_width -offset [expr {$x - $core_margin}]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays of pdngen break the V6 and V8 spacing rules, hence the cut pitches
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 supply pins take vias from every M7 strap that crosses them
# The grid halo is one row narrower than the placement halo. The M5 straps then reach past the outer rail
# of the rows cut back to the halo. With the full halo they stopped short of it wherever that rail lay
# within about 0.1 um of the halo, so pdngen dropped its vias (PDN-0195).
define_pdn_grid -name slices -macro -cells [list $block_master] -voltage_domains Core \
  -halo [lrepeat 4 [expr {$macro_halo - $row_height}]]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen
