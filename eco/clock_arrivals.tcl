# Clock arrival at the sinks below the clean-up's re-routed clock nets, one corner (eco/kit_reroute.sh)
#
# A sink is a pin that a clock net reaches and that drives no clock net itself: a register's or a
# macro's clock pin, or an output port. The walk goes on through the buffers, inverters and clock gates
# whose output nets carry a clock in the timing graph.
#
# Environment: ARRIVAL_DB, ARRIVAL_SPEF, ARRIVAL_NETS (file: clock nets, one a line), ARRIVAL_OUT (file
# written: net, sink, late and early rise arrival in ps), CORNERS (one corner), FUNC_SDC, and those of
# flow/open.tcl.
if {[llength $::env(CORNERS)] != 1} {
  error "clock_arrivals: one corner per session, not $::env(CORNERS)"
}
source $::env(FLOW_DIR)/open.tcl
load_design $::env(ARRIVAL_DB)
read_routed_parasitics $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_worst_slack -max -digits 1

set block [ord::get_db_block]
set clock_nets [dict create]
# nets of the clock network, as database nets
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

# sinks below a net: {port name} or {pin name}
proc sinks {name} {
  set sinks {}
  set pending [list $name]
  set seen [dict create $name 1]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "clock_arrivals: no net $name"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set driven {}
      foreach other [[$iterm getInst] getITerms] {
        set out [$other getNet]
        if {[$other getIoType] eq "OUTPUT" && $out ne "NULL" && [dict exists $::clock_nets [$out getName]]} {
          lappend driven [$out getName]
        }
      }
      if {[llength $driven] == 0} {
        lappend sinks [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      foreach next $driven {
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend pending $next
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
  }
  return $sinks
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  return [format %.4f $value]
}

set handle [open $::env(ARRIVAL_NETS)]
set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
set out [open $::env(ARRIVAL_OUT) w]
set count 0
foreach name $names {
  foreach sink [sinks $name] {
    lassign $sink kind sink_name
    if {$kind eq "port"} {
      set pin [sta::get_port_pin [get_ports $sink_name]]
    } else {
      set pin [get_pins $sink_name]
    }
    puts $out [join [list $name $sink_name [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise]] "\t"]
    incr count
  }
}
close $out
puts "ECO reroute: clock arrival at $::env(CORNERS) written for $count sinks below [llength $names] nets"
