# Mean clock arrival at the registers of the routed database, in one mode at one corner
source $::env(HANDOFF_DIR)/session.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The mode's own constraints, so that the arrival is the one that sign-off counts the port budgets from.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set handle [open $::env(ARRIVAL_OUT) w]
foreach clock {clk ring_clk} {
  puts $handle [format "%s %.3f" $clock [mean_clock_arrival $clock]]
}
close $handle

# What the mode's own constraints leave unconstrained, for the check of the hand-off SDC
check_setup -verbose -unconstrained_endpoints > $::env(UNCONSTRAINED_OUT)
