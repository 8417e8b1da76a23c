# The hand-off netlist, parasitics and one mode's constraints read together at one corner
source $::env(HANDOFF_DIR)/session.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design sce
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(MODE_SDC)

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set report $::env(CHECK_OUT)
set scratch $report.tmp

# parasitics
# A driver without parasitics is allowed only where its net has no load, since such a net has no wire.
report_parasitic_annotation -report_unannotated > $scratch
set unannotated 0
set loaded {}
foreach line [split [read_file $scratch] "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  incr unannotated
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
    [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $loads]} {
    lappend loaded $name
  }
}

# constraints
# The hand-off SDC may leave unconstrained only what the mode's own SDC leaves. In shift that is every path
# from a register behind a clock gate, because OpenSTA passes no edge through a gate whose test enable is held at 1.
proc endpoints {text} {
  set names {}
  foreach line [split $text "\n"] {
    if {[string match " *" $line]} {
      lappend names [string trim $line]
    }
  }
  return [lsort -unique $names]
}
check_setup -verbose -unconstrained_endpoints > $scratch
set unconstrained [endpoints [read_file $scratch]]
set reference [endpoints [read_file $::env(REFERENCE_UNCONSTRAINED)]]
foreach name $reference {
  set known($name) 1
}
set added {}
foreach name $unconstrained {
  if {![info exists known($name)]} {
    lappend added $name
  }
}
check_setup -no_clock -multiple_clock -loops -generated_clocks > $scratch
set findings [string trim [read_file $scratch]]
file delete $scratch

set handle [open $report w]
puts $handle "# $::env(MODE_SDC) on $::env(HANDOFF_NETLIST) and $::env(HANDOFF_SPEF) at $::env(CORNER_NAME)"
puts $handle "unannotated drivers $unannotated, of them with a load [llength $loaded]"
puts $handle "unconstrained endpoints [llength $unconstrained], as with the mode's own SDC [llength $reference], added [llength $added]"
puts $handle "clock, loop and generated clock findings [expr {$findings eq "" ? 0 : [llength [split $findings "\n"]]}]"
if {$findings ne ""} {
  puts $handle $findings
}
close $handle
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Each port's slack with the hand-off SDC, which port_slack.py compares with the mode's own SDC
source $::env(HANDOFF_DIR)/port_slack.tcl
write_port_slack $::env(PORT_SLACK_OUT)

if {[llength $loaded]} {
  error "[llength $loaded] loaded nets have no parasitics, first [lrange $loaded 0 9]"
}
if {[llength $added] || $findings ne ""} {
  puts "[llength $added] endpoints more unconstrained than with the mode's own SDC, first [lrange $added 0 9]"
  puts $findings
  error "$::env(MODE_SDC) leaves the timing setup incomplete"
}
