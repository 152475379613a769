source [file join [file dirname [info script]] .. flow lib session.tcl]
suppress_message STA 1212

set step $::env(IR_STEP)
set out_dir $::env(OUT_DIR)
set supply 0.63
set power_scale 1.25
set data_activity 0.5

# The top's share is 2.0% of the supply at virus power, which is 2.5% at 1.25 times.
set limit_mv [expr {0.025 * $supply * 1000}]

set inputs [list $::env(DATABASE)]
if {$step eq "grid"} {
  lappend inputs $::env(SLICE_LIBERTY) $::env(SLICE_POWER)
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL $path not found"
    exit 1
  }
}

# views and activity
foreach lib [kit_liberty SS] {
  read_liberty $lib
}
foreach name $macro_names {
  read_liberty [macro_liberty $name]
}
if {$step eq "grid"} {
  read_liberty $::env(SLICE_LIBERTY)
}
read_db $::env(DATABASE)
read_constraints
source $kit_dir/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -activity $data_activity -duty 0.5
set scene [sta::cmd_scene]

# slice power: logic as the timer gives it, each SRAM at no less than its floor
if {$step eq "slice"} {
  set floors [dict create fakeram_256x128 4.0 fakeregfile_128x64 1.5]
  set logic_mw 0.0
  set sram_mw 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    set milliwatts [expr {1000 * [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
    if {[dict exists $floors $cell]} {
      set counted [expr {max($milliwatts, [dict get $floors $cell])}]
      puts [format "sram %-20s %-20s liberty %.2f mW, counted %.2f mW" [$inst getName] $cell $milliwatts $counted]
      set sram_mw [expr {$sram_mw + $counted}]
    } else {
      set logic_mw [expr {$logic_mw + $milliwatts}]
    }
  }
  report_power
  set channel [open $out_dir/slice_power.txt w]
  puts $channel [format "slice_logic_mw %.3f" $logic_mw]
  puts $channel [format "slice_sram_mw %.3f" $sram_mw]
  close $channel
  puts [format "slice power at activity %.2f: logic %.2f mW, SRAMs %.2f mW, total %.2f mW" \
    $data_activity $logic_mw $sram_mw [expr {$logic_mw + $sram_mw}]]
  exit 0
}

# grid: every current at 1.25 times its virus estimate
set channel [open $::env(SLICE_POWER)]
set slice_figures [dict create {*}[read $channel]]
close $channel
set slice_mw [expr {[dict get $slice_figures slice_logic_mw] + [dict get $slice_figures slice_sram_mw]}]

# M8 and M9 have no resistance in the kit's LEF, which stops the analysis (PSM-0021). They get the 0.4 ohm a
# square that sign-off uses.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# buffers added after the floorplan have no supply net until the final stage connects them
global_connect

set block [ord::get_db_block]
set top_mw 0.0
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    lappend slices $inst
    continue
  }
  set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set top_mw [expr {$top_mw + 1000 * $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_scale * $watts}]
}
if {[llength $slices] != 8} {
  puts "FAIL expected eight $block_master instances, found [llength $slices]"
  exit 1
}
set total_mw [expr {8 * $slice_mw + $top_mw}]
puts [format "virus estimate: slice %.2f mW each, top logic %.2f mW, total %.1f mW, analysed at %.2f times (%.1f mW)" \
  $slice_mw $top_mw $total_mw $power_scale [expr {$power_scale * $total_mw}]]

# The analysis ties a macro's current to the centre of each of its pin shapes. Each slice is therefore swapped
# for a current sink whose M6 supply pins are the slice's own, cut into pieces of 2.7 um, so that its current
# enters the top's grid all along the pins, as the slice's cells draw it. Neighbouring pieces overlap by one
# site width so that they stay joined.
set piece 2.7
set slice_master [[ord::get_db] findMaster $block_master]
set channel [open $out_dir/supply_sink.lef w]
puts $channel "VERSION 5.8 ;\nMACRO ${block_master}_supply\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $channel "  SIZE [microns [$slice_master getWidth]] BY [microns [$slice_master getHeight]] ;"
foreach net {VDD VSS} use {POWER GROUND} {
  puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  foreach pin [[$slice_master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      puts $channel "      LAYER [[$box getTechLayer] getName] ;"
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] x0 y0 x1 y1
      set across [expr {$x1 - $x0 >= $y1 - $y0}]
      set start [expr {$across ? $x0 : $y0}]
      set end [expr {$across ? $x1 : $y1}]
      for {set from $start} {$from < $end} {set from [expr {$from + $piece}]} {
        set to [expr {min($from + $piece + 0.054, $end)}]
        set corners [expr {$across ? [list $from $y0 $to $y1] : [list $x0 $from $x1 $to]}]
        puts $channel [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$corners]
      }
    }
  }
  puts $channel "    END\n  END $net"
}
puts $channel "END ${block_master}_supply\nEND LIBRARY"
close $channel
read_lef $out_dir/supply_sink.lef
set sink [[ord::get_db] findMaster ${block_master}_supply]
set sinks {}
foreach inst $slices {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getOrigin] x y
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $sink $name]
  $inst setOrient $orient
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
  foreach net {VDD VSS} {
    [$inst findITerm $net] connect [$block findNet $net]
  }
  set_pdnsim_inst_power -inst $name -power [expr {$power_scale * $slice_mw / 1000}]
  lappend sinks $inst
}
set slices $sinks

# die and slice outlines for the maps
set channel [open $out_dir/outlines.txt w]
puts $channel "die 0 0 [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]"
foreach inst $slices {
  set box [$inst getBBox]
  puts $channel "[$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $channel

# Every pad of the bump table feeds the M9 straps of its rail under it, and a pad without one is a floorplan
# error.
source [file join $flow_dir quarry_mce bumps.tcl]
set die [$block getDieArea]
if {abs([lindex $bump_outline 0] - [microns [$die xMax]]) > 0.001 || abs([lindex $bump_outline 1] - [microns [$die yMax]]) > 0.001} {
  puts "FAIL the bump table is for a die of $bump_outline, not that of [$block getName]"
  exit 1
}
set pad_size $bump_size
set bumps [dict create VDD {} VSS {}]
foreach pad $bump_pads {
  lassign $pad net x y
  dict lappend bumps $net [list $x $y]
}

proc strap_under {net x y size} {
  set half [expr {$size / 2}]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[microns [$wire xMax]] > $x - $half && [microns [$wire xMin]] < $x + $half &&
          [microns [$wire yMax]] > $y - $half && [microns [$wire yMin]] < $y + $half} {
        return 1
      }
    }
  }
  return 0
}

set failed 0
set results {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set channel [open $out_dir/$net.bumps w]
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    if {![strap_under $net $x $y $pad_size]} {
      puts "FAIL $net bump at $x $y has no M9 strap of its rail under it"
      set failed 1
    }
    puts $channel [format "%.3f,%.3f,%.1f,%.3f" $x $y $pad_size $volts]
  }
  close $channel
  puts "$net: [llength [dict get $bumps $net]] bumps"

  set_pdnsim_net_voltage -net $net -voltage $volts
  tee -variable log [list analyze_power_grid -net $net -vsrc $out_dir/$net.bumps -voltage_file $out_dir/$net.voltage.csv]
  if {![regexp {Worstcase IR drop:\s*(\S+)} $log -> drop]} {
    puts "FAIL no IR report for $net"
    exit 1
  }
  set drop_mv [expr {1000 * $drop}]
  set verdict [expr {$drop_mv <= $limit_mv ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    set failed 1
  }
  lappend results [format "%-4s %s worst drop %.2f mV, %.2f%% of %.2f V, limit %.2f mV (2.5%%) at %.2f times virus power" \
    $verdict $net $drop_mv [expr {100 * $drop_mv / 1000 / $supply}] $supply $limit_mv $power_scale]
}

puts [join $results "\n"]
exit $failed
