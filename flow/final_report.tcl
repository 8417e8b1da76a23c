# Routed timing of sce in one mode, at SS and FF, on the extracted parasitics
source $::env(FLOW_DIR)/open.tcl
read_db $::env(RESULTS)/11_final.odb
read_spef -corner slow $::env(RESULTS)/11_final.spef
read_spef -corner fast $::env(RESULTS)/11_final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set report [file join $::env(REPORTS) 11_timing_$::env(MODE).txt]
set handle [open $report w]
puts $handle "routed timing, mode $::env(MODE), extracted parasitics"
close $handle
foreach corner {slow fast} {
  set handle [open $report a]
  puts $handle "\n== corner $corner"
  puts $handle "setup WNS [format %.1f [sta::worst_slack_corner $corner max]] ps"
  puts $handle "setup TNS [format %.1f [sta::total_negative_slack_corner_cmd $corner max]] ps"
  puts $handle "hold WNS [format %.1f [sta::worst_slack_corner $corner min]] ps"
  puts $handle "hold TNS [format %.1f [sta::total_negative_slack_corner_cmd $corner min]] ps"
  close $handle
  report_checks -corner $corner -path_delay max -group_path_count 10 -format end >> $report
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end >> $report
  report_checks -corner $corner -path_delay max -fields {fanout cap slew} -digits 1 >> $report
  report_checks -corner $corner -path_delay min -fields {fanout cap slew} -digits 1 >> $report
  report_clock_skew -corner $corner -digits 1 >> $report
}
