set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "FAIL database '$database' not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set limit 0.35

# Cells without a signal pin (taps, fill, decap) are left out, so that fill added at the end does not
# dilute the share. Hardened blocks count at their own level.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}

set share [expr {double($slvt) / $cells}]
set verdict [expr {$share <= $limit ? "ok  " : "FAIL"}]
puts [format "%s %s: %d SLVT of %d cells, %.1f%%, limit %.0f%%" $verdict [$block getName] $slvt $cells \
  [expr {100 * $share}] [expr {100 * $limit}]]
exit [expr {$share > $limit}]
