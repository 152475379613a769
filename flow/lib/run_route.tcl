source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

set ::clock_tree_built 1
load_stage_corners 06_groute {SS FF}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# detailed routing starts only from a nearly met global route
set setup_slack [corner_slack SS max]
set hold_slack [tcl::mathfunc::min [corner_slack SS min] [corner_slack FF min]]
# A block named in ROUTE_PAST_ENTRY is routed anyway, so that a first pass reaches GDS and sign-off sees every
# kind of miss; the Makefile names it with the reason.
set entry_text [format "global route slack setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $route_entry_setup_slack || $hold_slack < $route_entry_hold_slack} {
  if {[info exists ::env(ROUTE_PAST_ENTRY)] && $block in $::env(ROUTE_PAST_ENTRY)} {
    stage_log "open: $entry_text, below the entry limits of detailed routing, routed past them"
  } else {
    error "$entry_text, below the entry limits of detailed routing"
  }
}

detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists [report_file route_drc.rpt]]} {
  set channel [open [report_file route_drc.rpt]]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
stage_log "detailed route violations $violations"
save_stage 06_route
