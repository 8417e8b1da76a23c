# Clock arrival at the SRAM clock pins against the mean register arrival of clk, on a routed database with
# its extracted parasitics, one corner in a session of its own (make sram_clock). An arrival is midway
# between the early and the late arrival, the way sign-off's mean_clock_arrival counts the registers; the
# mode's own SDC sets the driving cell of the clock port, as in sign-off.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# worst slack in ps of the paths that a set of pins ends or passes
proc worst_slack {side where pins} {
  set ends [find_timing_paths -path_delay $side $where $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $side path $where [get_full_name [lindex $pins 0]]"
  }
  expr {[[lindex $ends 0] slack] * 1e12}
}

set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0} {
  error "no mean arrival of clk: $mean"
}
set rows {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match fakeram* [get_property $cell ref_name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $cell]
  set inputs [get_pins "$name/wd_in* $name/addr_in* $name/ce_in $name/we_in"]
  set outputs [get_pins "$name/rd_out*"]
  lappend rows [list $name $early $late [expr {($early + $late) / 2.0}] \
    [worst_slack max -to $inputs] [worst_slack min -to $inputs] [worst_slack max -through $outputs] \
    [worst_slack min -through $outputs]]
}
if {[llength $rows] != $::env(REPORT_MACROS)} {
  error "[llength $rows] SRAM clock pins on clk, not $::env(REPORT_MACROS)"
}

set handle [open $::env(REPORT_OUT) w]
puts $handle "# SRAM clock pins of $::env(REPORT_ODB) at $::env(REPORT_CORNER), parasitics $::env(REPORT_SPEF),\
  constraints $::env(REPORT_SDC); written by flow/sram_clock_report.tcl"
puts $handle "# arrivals and slacks in ps; against = midpoint minus the mean register arrival; worst setup and hold\
  slack of the paths into the inputs and through the read data (func: scan off)"
puts $handle [format "mean %.1f" $mean]
puts $handle "sram early late midpoint against input_setup input_hold output_setup output_hold"
set offsets {}
foreach row [lsort -index 0 $rows] {
  lassign $row name early late mid
  lappend offsets [expr {$mid - $mean}]
  puts $handle [format "%s %.1f %.1f %.1f %+.1f %.1f %.1f %.1f %.1f" $name $early $late $mid [expr {$mid - $mean}] \
    {*}[lrange $row 4 end]]
}
puts $handle [format "range %+.1f %+.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
close $handle
