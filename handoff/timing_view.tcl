# Liberty view of sce at one corner, with its clock insertion delays
source $::env(HANDOFF_DIR)/session.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name sce $::env(LIBERTY_OUT)

# insertion delay
# A sink's early and late arrival differ by the cells' conditional arcs. The least early and the greatest
# late arrival bound the tree, as in the model's clock tree paths, and the mean is taken of the midpoints.
set handle [open $::env(INSERTION_OUT) w]
puts $handle "# Clock insertion delay of sce at $::env(CORNER_NAME), from the clock port to the sinks, in ps"
puts $handle "# Read with $::env(VIEW_SDC), with no driving cell on the clock port"
puts $handle "clock sinks count min mean max"
foreach clock {clk ring_clk} {
  set sinks [dict create registers {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match fakeram* $master] ? "macros" : "registers"}]
    dict lappend sinks $kind [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  dict for {kind arrivals} $sinks {
    if {![llength $arrivals]} continue
    set early [lmap arrival $arrivals {lindex $arrival 0}]
    set late [lmap arrival $arrivals {lindex $arrival 1}]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
    puts $handle [format "%s %s %d %.1f %.1f %.1f" $clock $kind [llength $arrivals] \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
}
close $handle
