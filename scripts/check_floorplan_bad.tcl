source [file join [file dirname [info script]] .. flow lib session.tcl]
read_db $::env(DATABASE)

# bank 0 turned R0, so its pins face the die edge instead of column A
set bank [lindex [macros_by_master $bank_master] 0]
set box [$bank getBBox]
set west [$box xMin]
set south [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $west $south
$bank setPlacementStatus FIRM
puts "[$bank getName] turned [$bank getOrient]"
write_db $::env(BAD_DATABASE)
