# Clock trees of sce and their leaf balance
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/7_detail_place.odb
load_constraints

# SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers around them.
# We take their clock pins off and hang each on a driver of its own beside the pin, fed from the register
# tree early enough for the SRAM's input hold (flow/hang_macros.tcl).
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {[$net getName] ne "clk"} {
      error "[$inst getName]/clk is on [$net getName], not on the clock port's net"
    }
    $pin disconnect
    lappend macro_clocks $inst
  }
}

# clock gates, cloned by register group and standing in the register tree as flops (flow/gate_clones.tcl)
source $::env(FLOW_DIR)/gate_clones.tcl
set gates [clone_gates $::env(GATE_GROUP_SINKS) $::env(GATE_GROUP_SPAN) $::env(GATE_CELL)]
detailed_placement
# The clones' enable and test enable nets reach further now: in run r25's first trial, repaired without
# wire parasitics, the requantizer's gates read 1,470 ps of slew at their enables after the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
set stand_ins [stand_in_gates $gates $::env(GATE_STAND_IN)]

# trees
# The platform's clock wire estimate is 51 ohm/um. The trees run on M5 and above, 19 ohm/um.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CLOCK_BUFFER) -buf_list $::env(CLOCK_BUFFER) -sink_clustering_enable \
  -repair_clock_nets
replace_stand_ins $stand_ins
source $::env(FLOW_DIR)/hang_macros.tcl
hang_macros $macro_clocks $::env(CLOCK_BUFFER)
source $::env(FLOW_DIR)/balance_leaves.tcl
place_leaves 15
detailed_placement

# constraints with the built trees
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_clock_latency -clock clk -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# leaf balance
balance_leaves $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_BUFFER) 95 8 12

# SRAM clock pins, ahead of the registers
advance_macros $::env(SRAM_CLOCK_HOLD) $::env(CLOCK_DELAY_BUFFER) 50 15 6
# further taps for the SRAMs still late, behind a clock buffer
advance_macros $::env(SRAM_CLOCK_HOLD) $::env(CLOCK_DELAY_BUFFER) 80 15 4 $::env(CLOCK_BUFFER)

# leaf balance net names
# insert_buffer gives a buffer and its output net the same name (the leaf balance's clock_delayN). A
# parasitics reader then takes the net's inner node clock_delayN:K for a pin of the buffer, so each
# such net gets a name of its own.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "nets renamed apart from their drivers: $renamed"
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end

write_db $::env(RESULTS)/8_1_tree.odb
