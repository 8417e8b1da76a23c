# Worst setup slack of every endpoint at SS in ps, from a routed database and its SPEF
foreach name {SLACK_DB SLACK_SPEF SLACK_OUT CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {$::env(CORNERS) ne "slow"} {
  error "CORNERS is '$::env(CORNERS)': port budgets count from the clock arrival of one corner, so slow alone"
}
foreach file [list $::env(SLACK_DB) $::env(SLACK_SPEF)] {
  if {![file isfile $file]} {
    error "$file is missing"
  }
}

source $::env(FLOW_DIR)/open.tcl
load_design $::env(SLACK_DB)
if {[info exists ::env(KIT_RC)] && $::env(KIT_RC) ne ""} {
  source $::env(KIT_RC)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_routed_parasitics $::env(SLACK_SPEF)
report_parasitic_annotation
report_worst_slack -max -digits 1
report_tns -digits 1

# worst path of each endpoint
set slacks [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  set name [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
    dict set slacks $name $slack
  }
}
if {[dict size $slacks] == 0} {
  error "STA found no constrained setup endpoint"
}
set handle [open $::env(SLACK_OUT) w]
puts $handle "endpoint\tslack_ps"
dict for {name slack} $slacks {
  puts $handle "$name\t[format %.3f $slack]"
}
close $handle
puts "[dict size $slacks] setup endpoints written to $::env(SLACK_OUT)"
