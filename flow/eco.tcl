# Post-route ECO of sce: threshold swaps on the routed database's own extraction
#
# A threshold swap keeps a cell's layout and pins, so the routed wires stand and no routing follows. The
# first ECO of run r07 inserted 107 buffers instead, and the router, which goes over the whole block
# again, stopped after 40 minutes on a pin that the new cells had left without access (DRT-1231).
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/10_detail_route.odb
set ::clock_tree_built 1
load_constraints
read_spef -corner slow $::env(OBJECTS)/10_detail_route.spef
read_spef -corner fast $::env(OBJECTS)/10_detail_route.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# thresholds, fastest first
set thresholds {SL L R}

proc swapped {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base threshold]} {
    return ""
  }
  set index [expr {[lsearch $::thresholds $threshold] + $step}]
  if {$index < 0 || $index >= [llength $::thresholds]} {
    return ""
  }
  set name $base[lindex $::thresholds $index]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# Data path cells of a path, as {instance output_pin}, the clock tree left out
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(clkbuf|clkload|clock_delay|delaybuf)} [get_full_name $inst]]
        || [string match "ICG*" [get_property $inst ref_name]]} {
      continue
    }
    lappend cells [list $inst $pin]
  }
  return $cells
}

# Swaps one cell on each failing path a step slower (hold) or faster (setup), where the other check has
# the room, until no path fails or no cell can move.
proc swap_paths {kind margin room} {
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  set other [expr {$kind eq "hold" ? "slack_max" : "slack_min"}]
  set step [expr {$kind eq "hold" ? 1 : -1}]
  set total 0
  for {set round 1} {$round <= 30} {incr round} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }
    # The paths are read into names before any slack query or swap, since either can invalidate them.
    set path_list {}
    foreach path $paths {
      set cells {}
      foreach cell [path_cells $path] {
        lassign $cell inst pin
        lappend cells [list [get_full_name $inst] [get_full_name $pin]]
      }
      lappend path_list $cells
    }
    set count [llength $paths]
    set done {}
    foreach cells $path_list {
      set best ""
      set best_room $room
      foreach cell $cells {
        lassign $cell name pin_name
        set inst [get_cells $name]
        set pin [get_pins $pin_name]
        set master [swapped [get_property $inst ref_name] $step]
        if {[dict exists $done $name] || $master eq ""} {
          continue
        }
        set slack [get_property $pin $other]
        if {$slack ne "INF" && $slack > $best_room} {
          set best $name
          set best_master $master
          set best_room $slack
        }
      }
      if {$best ne ""} {
        dict set done $best $best_master
      }
    }
    dict for {name master} $done {
      replace_cell [get_cells $name] $master
    }
    puts "$kind round $round: $count paths under $margin ps, [dict size $done] swaps"
    incr total [dict size $done]
    if {[dict size $done] == 0} {
      break
    }
  }
  return $total
}

# repair
# The scan enable is left free, so that the shift paths between flops are repaired too. A cell moves a
# step slower for hold only where its setup slack, the reserve included, keeps 15 ps.
unset_case_analysis [get_ports scan_en]
set hold_swaps [swap_paths hold $::env(ECO_HOLD_MARGIN) 15]
set setup_swaps [swap_paths setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
set_case_analysis 0 [get_ports scan_en]
puts "ECO: $hold_swaps threshold swaps for hold, $setup_swaps for setup"

# slew
# A pin over its limit gets a faster driver.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slew_swaps 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set faster [swapped [get_property $inst ref_name] -1]
    if {$faster ne ""} {
      replace_cell $inst $faster
      incr slew_swaps
    }
  }
}
puts "ECO: $slew_swaps threshold swaps for slew"

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
global_connect
check_supply_pins

write_db $::env(RESULTS)/10_eco.odb
