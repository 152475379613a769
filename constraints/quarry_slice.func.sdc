set timing_mode func
source [file join [file dirname [info script]] quarry_slice.common.tcl]
