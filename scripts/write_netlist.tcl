set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
source $flow_dir/lib/scan.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# physical-only cells have no signal pin
set removed 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed physical-only cells"
write_verilog $::env(NETLIST)

# empty modules for the hardened blocks, whose netlists are simulated on their own
set file [open $::env(STUBS) w]
foreach name $synth_blackboxes {
  set master [[ord::get_db] findMaster $name]
  set msbs [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$mterm getName]
    set msb -1
    regexp {^(.*)\[(\d+)\]$} $port -> port msb
    if {![dict exists $msbs $port] || $msb > [dict get $msbs $port]} {
      dict set msbs $port $msb
    }
    dict set directions $port [string tolower [$mterm getIoType]]
  }
  puts $file "module $name ([join [dict keys $msbs] {, }]);"
  dict for {port msb} $msbs {
    set range [expr {$msb < 0 ? "" : "\[$msb:0\] "}]
    puts $file "  [dict get $directions $port] $range$port;"
  }
  puts $file "endmodule"
}
close $file

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each chain is traced backwards from its scan_out port, because every net has one driver
# while a flop's QN also feeds its functional loads. Anything but a buffer, an inverter,
# a scan flop or a lock-up latch on the way leaves the chain undetermined. A change of
# clock between neighbours needs a lock-up latch clocked like the earlier flop.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_out\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list undetermined "scan_out\[$index\] has no net"]
  }
  set net [$port getNet]
  set flops {}
  set inversions 0
  set clocks {}
  set visited [dict create]
  set later ""
  set later_clock ""
  set latch_clock ""
  set unlatched {}
  while 1 {
    set source [$block findBTerm scan_in\[$index\]]
    if {$source ne "NULL" && [$source getNet] eq $net} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list undetermined "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]]} {
      return [list undetermined "loop at [$inst getName]"]
    }
    dict set visited [$inst getName] 1
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH* {
        set flops [linsert $flops 0 [$inst getName]]
        incr inversions
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock eq ""} {
          return [list undetermined "no clock port for [$inst getName]"]
        }
        lappend clocks $clock
        if {$later_clock ne "" && $clock ne $later_clock && $latch_clock ne $clock} {
          lappend unlatched "[$inst getName] ($clock) to $later ($later_clock)"
        }
        set later [$inst getName]
        set later_clock $clock
        set latch_clock ""
        set input SI
      }
      DLL* {
        set latch_clock [clock_source [$inst findITerm CLK]]
        set input D
      }
      INV* {
        incr inversions
        set input A
      }
      BUF* -
      HB* {
        set input A
      }
      default {
        return [list undetermined "[$inst getName] ($master) on the scan path"]
      }
    }
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      return [list undetermined "[$inst getName]/$input is open"]
    }
  }
  return [list traced $flops [expr {$inversions % 2}] [lsort -unique $clocks] $unlatched]
}

# one line per chain: index, length, output polarity (1 inverted), clock ports, then its flops
lassign $scan_chain_ports first count
set chained [dict create]
set failures 0
set file [open $::env(CHAINS) w]
for {set index $first} {$index < $first + $count} {incr index} {
  set result [trace_chain $index]
  if {[lindex $result 0] ne "traced"} {
    puts "chain $index: [lindex $result 1]"
    puts $file "chain $index undetermined"
    incr failures
    continue
  }
  lassign $result -> flops polarity clocks unlatched
  foreach crossing $unlatched {
    puts "chain $index: no lock-up latch from $crossing"
    incr failures
  }
  foreach flop $flops {
    dict incr chained $flop
  }
  puts $file "chain $index [llength $flops] $polarity [join $clocks ,]"
  puts $file "flops $index [join $flops " "]"
}

# the ports a block pin reaches through buffers and inverters, and the inversions on the way
proc port_behind {net direction} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq $direction} {
        return [list [$bterm getName] $inversions]
      }
    }
    set next {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
        continue
      }
      if {($direction eq "INPUT") == [$iterm isOutputSignal]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      return ""
    }
    set inst [lindex $next 0]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm [expr {$direction eq "INPUT" ? "A" : "Y"}]] getNet]
  }
  return ""
}

# a block's chain k must run from top port 4s + k to the same output, s being the block's number
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $synth_blackboxes} {
    continue
  }
  if {![regexp {(\d+)$} [$inst getName] -> number]} {
    puts "[$inst getName] has no number"
    incr failures
    continue
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set index [expr {4 * $number + $chain}]
    set input ""
    set output ""
    set net [[$inst findITerm scan_in\[$chain\]] getNet]
    if {$net ne "NULL"} {
      set input [port_behind $net INPUT]
    }
    set net [[$inst findITerm scan_out\[$chain\]] getNet]
    if {$net ne "NULL"} {
      set output [port_behind $net OUTPUT]
    }
    if {[lindex $input 0] ne "scan_in\[$index\]" || [lindex $output 0] ne "scan_out\[$index\]"} {
      puts "chain $index: [$inst getName] chain $chain runs from '[lindex $input 0]' to '[lindex $output 0]'"
      incr failures
    } elseif {[lindex $input 1] + [lindex $output 1] > 0} {
      puts "chain $index: [$inst getName] chain $chain has inverters at the top"
      incr failures
    } else {
      puts "block chain $index: [$inst getName] chain $chain, scan_in\[$index\] to scan_out\[$index\]"
    }
  }
}

# every scan flop sits on exactly one chain
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set name [$inst getName]
    if {![dict exists $chained $name]} {
      lappend unchained $name
    } elseif {[dict get $chained $name] > 1} {
      puts "scan flop $name is on [dict get $chained $name] chains"
      incr failures
    }
  }
}
if {[llength $unchained] > 0} {
  puts "scan flops on no chain: [llength $unchained], such as [join [lrange $unchained 0 4] {, }]"
  incr failures
}
close $file
puts "traced $count chains over $scan_flops scan flops, $failures problems"
if {$failures > 0} {
  exit 1
}
