# Placed timing at SS, by path group
set report [file join $::env(REPORTS) 7_place.txt]
set macro_cells [get_cells -filter "ref_name =~ fakeram*" *]

# path groups
group_path -name into_macros -to $macro_cells
group_path -name from_macros -from $macro_cells
group_path -name reg2reg -from [all_registers] -to [all_registers]
group_path -name in2reg -from [all_inputs] -to [all_registers]
group_path -name reg2out -from [all_registers] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]

set handle [open $report w]
puts $handle "placed timing at SS, clk 938 ps, ring_clk 5000 ps"
puts $handle "failing setup endpoints [sta::endpoint_violation_count max]"
set cells 0
set area 0.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
puts $handle "placed cells $cells, cell area [format %.1f $area] um2 without taps"
close $handle

report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
foreach group {reg2reg in2reg reg2out in2out into_macros from_macros} {
  puts "== $group"
  report_checks -path_delay max -path_group $group -format end -group_path_count 5 >> $report
}
foreach group {reg2reg in2reg reg2out in2out into_macros from_macros} {
  report_checks -path_delay max -path_group $group -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 20 -format end >> $report
