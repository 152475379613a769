set timing_mode flow
source [file join [file dirname [info script]] quarry_slice.common.tcl]
