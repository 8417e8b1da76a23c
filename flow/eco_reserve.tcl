# ECO reserve of the kit update
# The kit update replaces each four-input AOI and OAI by a pair of cells. On the MAC lanes, the requantizer,
# the sequencer, the arbiter and the ports that cost up to 78 ps of setup (run r05, design review B3). The
# flow gives those registers 40 ps more setup uncertainty, so that repair leaves the slack for the update.
# Sign-off's constraints don't carry it. A pin's uncertainty takes the place of its clock's 28 ps.
set reserve_pins {}
foreach pattern {*u_mac_lane.accumulator* *u_mac_lane.product* *u_requant.* *u_sequencer.g_fetch* *u_bank_arbiter.*
    *u_index_port.* *u_fill.weight_write_data_q* *u_lane_buffer.count*} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend reserve_pins $pin
    }
  }
}
if {[llength $reserve_pins] == 0} {
  error "no register clock pin matches the ECO reserve's patterns"
}
set_clock_uncertainty -setup [expr {28 + 40}] $reserve_pins
puts "ECO reserve on [llength $reserve_pins] register clock pins"
