package require json

proc read_design {design_file} {
  set channel [open $design_file]
  set design [json::json2dict [read $channel]]
  close $channel
  return $design
}

proc design_files {design} {
  return [lmap path [dict get $design files] {expr {[string match rtl/* $path] ? $path : [continue]}}]
}

proc instantiates {path module} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [regexp -line "^\\s*$module\\M" $text]
}

# a hardened block's own files are left out, its view stands for its top module, and modules
# that the rest still instantiates are kept
lassign $argv design_file block_file
if {![file exists $design_file]} {
  puts [join [lsort [glob -nocomplain rtl/*.sv]] " "]
  exit
}
set files [design_files [read_design $design_file]]
if {$block_file ne "" && [file exists $block_file]} {
  set block [read_design $block_file]
  set block_files [design_files $block]
  set kept [lmap path $files {expr {$path in $block_files ? [continue] : $path}}]
  foreach path $block_files {
    set module [file rootname [file tail $path]]
    if {$module eq [dict get $block top]} {
      continue
    }
    foreach user $kept {
      if {[file exists $user] && [instantiates $user $module]} {
        lappend kept $path
        break
      }
    }
  }
  set files [lmap path $files {expr {$path in $kept ? $path : [continue]}}]
}
puts [join $files " "]
