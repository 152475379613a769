set check_failures {}

proc check_fail {text} {
  global check_failures
  puts "check failed: $text"
  lappend check_failures $text
}

proc check_done {stage} {
  global check_failures
  if {[llength $check_failures] > 0} {
    error "$stage: [llength $check_failures] check(s) failed"
  }
  puts "checks passed: $stage"
}

# every constraint must match an object, so the SDC is read with its warnings captured
proc read_constraints_checked {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  foreach sdc $::env(SDC_FILES) {
    tee -variable sdc_log [list read_sdc $sdc]
    foreach line [split $sdc_log "\n"] {
      if {[regexp {not found|matches nothing|no objects} $line]} {
        check_fail "$sdc: $line"
      }
    }
  }
}

proc check_timing_setup {} {
  tee -variable setup_log {check_setup -verbose}
  if {[string trim $setup_log] ne ""} {
    check_fail "check_setup is not clean"
  }
  tee -variable unconstrained_log {report_checks -unconstrained -format end -path_delay max}
  foreach line [split $unconstrained_log "\n"] {
    if {[regexp {\(unconstrained\)|unconstrained} $line]} {
      check_fail "unconstrained path: $line"
      break
    }
  }
}

proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      check_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_fail "macro $name lies outside the core"
    }
    if {$grid > 1 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      check_fail "macro $name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        check_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "macros checked: [llength $macros]"
}

proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      check_fail "power grid $net: $message"
    }
  }
}
