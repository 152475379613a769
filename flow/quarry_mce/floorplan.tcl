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
place_pin_row $drain_ports $pin_layer_horizontal right $spine_north $core_top
place_pin_row $south_ports $pin_layer_horizontal right $core_margin $spine_south

# taps and endcaps, with rows cut back to the halos
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
stage_log "scan flops swapped: [swap_scan_flops scan_en $scan_exclude_patterns]"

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

# bump rows alternate VDD and VSS every pitch with VDD on the spine, so VSS has fewer rows
set row_offset [expr {fmod($spine_centre, 2 * $bump_pitch) - $core_margin}]
set strap_pitch [expr {$strap_top_width + $strap_top_gap}]
foreach position {-0.5 0.5} {
  set offset [expr {$row_offset + $position * $strap_pitch}]
  add_pdn_stripe -grid top -layer M8 -nets VDD -width $strap_top_width -pitch [expr {2 * $bump_pitch}] -offset $offset
  add_pdn_stripe -grid top -layer M8 -nets VSS -width $strap_top_width -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$offset + $bump_pitch}]
}
foreach step {0.25 0.5 0.75} {
  add_pdn_stripe -grid top -layer M8 -width $strap_top_width -spacing $strap_top_gap -pitch $bump_pitch \
    -offset [expr {$row_offset + $step * $bump_pitch}]
}

# VSS edge straps along the die's north and south edges, where its rows end farther from the edge
set edge_band [expr {$spine_south - $slice_height - $core_margin}]
for {set strap 0} {$strap < 2} {incr strap} {
  add_pdn_stripe -grid top -layer M8 -nets VSS -width $strap_top_width \
    -offset [expr {0.5 + $strap_top_width / 2 + $strap * $strap_pitch}] -pitch [expr {$core_top - $core_margin - $edge_band}]
}

# M9 under every bump column, two straps of each rail across the pad
set column_centre [expr {$bump_column_offset - $core_margin}]
foreach position {-1.5 -0.5 0.5 1.5} net {VDD VSS VDD VSS} {
  add_pdn_stripe -grid top -layer M9 -nets $net -width $strap_top_width -pitch $bump_pitch \
    -offset [expr {$column_centre + $position * $strap_pitch}]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays of pdngen break the V6 and V8 spacing rules, hence the cut pitches
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 supply pins take vias from every M7 strap that crosses them
define_pdn_grid -name slices -macro -cells [list $block_master] -voltage_domains Core \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen
