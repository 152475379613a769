set timing_mode mbist
source [file join [file dirname [info script]] quarry_mce.common.tcl]
