# Mean clock arrival at the registers of the routed database, in one mode at one corner, with the early and
# late arrival at the register that the mode's own SDC counts the port budgets from, and the slack of every
# port with that SDC
source $::env(HANDOFF_DIR)/session.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The mode's own constraints, so that the arrival is the one that sign-off counts the port budgets from.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# at_mean_arrival names, for each clock, the register nearest the mean, and OpenSTA counts a -max port delay
# from its late arrival and a -min one from its early arrival.
set handle [open $::env(ARRIVAL_OUT) w]
puts $handle "# clock, mean arrival, early and late arrival at the reference register, reference register, in ps"
foreach clock {clk ring_clk} {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} {
    error "$::env(MODE_SDC) names [llength $chosen] reference registers for $clock, not one"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at $name"
  }
  puts $handle [format "%s %.3f %.3f %.3f %s" $clock [mean_clock_arrival $clock] $early $late $name]
}
close $handle

# What the mode's own constraints leave unconstrained, for the check of the hand-off SDC
check_setup -verbose -unconstrained_endpoints > $::env(UNCONSTRAINED_OUT)

# Each port's worst setup and hold slack with the mode's own SDC, for the check of the hand-off SDC
source $::env(HANDOFF_DIR)/port_slack.tcl
write_port_slack $::env(PORT_SLACK_OUT)
