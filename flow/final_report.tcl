# Routed timing of sce in one mode, at the corners that CORNERS names, on the extracted parasitics
source $::env(FLOW_DIR)/open.tcl
read_db $::env(RESULTS)/11_final.odb
read_routed_parasitics $::env(RESULTS)/11_final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set report [file join $::env(REPORTS) 11_timing_$::env(MODE).txt]
set handle [open $report w]
puts $handle "routed timing, mode $::env(MODE), extracted parasitics"
close $handle
foreach corner $::env(CORNERS) {
  set handle [open $report a]
  puts $handle "\n== corner $corner"
  close $handle
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 1 >> $report
  report_checks -scenes $corner -path_delay max -fields {fanout cap slew} -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -fields {fanout cap slew} -digits 1 >> $report
  report_clock_skew -scenes $corner -digits 1 >> $report
}
set handle [open $report a]
puts $handle "\n== all corners"
close $handle
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
