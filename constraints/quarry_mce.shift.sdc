set timing_mode shift
source [file join [file dirname [info script]] quarry_mce.common.tcl]
