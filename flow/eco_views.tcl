# Hold and setup endpoints of one mode under the ECO margins, at the corners that CORNERS names, for the
# ECO session
# Shift holds scan_en and scan_mode at 1, which moves the mean clock arrival that the port budgets count
# from. Its misses are listed here, with their worst slack over the corners, and the ECO mends them too.
# The kit-update ECO names its own database, parasitics and layer RC set-up in ECO_IN, ECO_SPEF and KIT_RC.
source $::env(FLOW_DIR)/open.tcl
if {[info exists ::env(ECO_IN)]} {
  load_design $::env(ECO_IN)
  source $::env(KIT_RC)
  set spef $::env(ECO_SPEF)
} else {
  load_design $::env(RESULTS)/10_detail_route.odb
  set spef $::env(OBJECTS)/10_detail_route.spef
}
# The parasitics come before the SDC, which picks its port budgets' reference register by the clock
# arrivals at the time it is read (see flow/eco.tcl).
read_routed_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
report_worst_slack -min -digits 1

set handle [open $::env(ECO_VIEW_LIST) w]
puts $handle "# hold endpoints of mode $::env(MODE) under $::env(ECO_HOLD_MARGIN) ps, written by flow/eco_views.tcl"
set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $::env(ECO_HOLD_MARGIN)]
set count 0
foreach path $paths {
  set name [get_full_name [get_property $path endpoint]]
  if {[llength [get_pins -quiet $name]] == 0} {
    continue
  }
  puts $handle "$name [format %.2f [get_property $path slack]]"
  incr count
}
close $handle
puts "mode $::env(MODE): $count hold endpoints under $::env(ECO_HOLD_MARGIN) ps"

# Setup endpoints under the views' setup margin (ECO_VIEW_SETUP_MARGIN), output ports among them, in a
# file of their own. The ECO moves each cell of the worst path to each of them a step faster.
set handle [open [file rootname $::env(ECO_VIEW_LIST)]_setup.txt w]
puts $handle "# setup endpoints of mode $::env(MODE) under $::env(ECO_VIEW_SETUP_MARGIN) ps, written by flow/eco_views.tcl"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_VIEW_SETUP_MARGIN)] {
  puts $handle "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
  incr count
}
close $handle
puts "mode $::env(MODE): $count setup endpoints under $::env(ECO_VIEW_SETUP_MARGIN) ps"
