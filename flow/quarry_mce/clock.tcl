set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_main]

proc clock_buffer {name x y input_net} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# repeaters at most this far apart along the trunk, in um
set trunk_step 80.0

# tap positions: the centre of each slice column, on the spine
set slices [macros_by_master $block_master]
set column_centres {}
for {set column 0} {$column < 4} {incr column} {
  set box [[lindex $slices $column] getBBox]
  lappend column_centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set spine_centre [expr {$die_height / 2}]
set middle [expr {([lindex $column_centres 1] + [lindex $column_centres 2]) / 2}]
set west_branch [expr {([lindex $column_centres 0] + [lindex $column_centres 1]) / 2}]
set east_branch [expr {([lindex $column_centres 2] + [lindex $column_centres 3]) / 2}]

# sinks of core_clk go to the tap of the nearest column
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
      if {abs($x - [lindex $column_centres $column]) < abs($x - [lindex $column_centres $nearest])} {
        set nearest $column
      }
    }
    dict lappend sinks $nearest $iterm
  }
}

# trunk from the east edge along the spine to its middle
set root_x [expr {$die_width - $core_margin - 3.0}]
set net [clock_buffer clock_trunk_0 $root_x $spine_centre $clock_net]
set repeats [expr {int(ceil(($root_x - $middle) / $trunk_step))}]
for {set index 1} {$index <= $repeats} {incr index} {
  set x [expr {$root_x - ($root_x - $middle) * $index / $repeats}]
  set net [clock_buffer clock_trunk_$index $x $spine_centre $net]
}

# one branch each way from the middle, and a tap at each column
set tap_nets {}
foreach branch [list $west_branch $east_branch] columns {{0 1} {2 3}} side {west east} {
  set branch_net [clock_buffer clock_branch_$side $branch $spine_centre $net]
  foreach column $columns {
    set tap_net [clock_buffer clock_tap_$column [lindex $column_centres $column] $spine_centre $branch_net]
    foreach iterm [dict get $sinks $column] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
  }
}

# the tree builder takes the taps, every gated net and the other clocks' roots, and nothing above the taps
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {cfg_clk tck} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_$vt_main \
  -buf_list [list BUFx4_ASAP7_75t_$vt_main BUFx8_ASAP7_75t_$vt_main BUFx12_ASAP7_75t_$vt_main] \
  -sink_clustering_enable -repair_clock_nets
