# Post-route ECO of sce on the routed database's own extraction
#
# Threshold swaps come first, since a swap keeps a cell's layout and pins and the wires stand. Hold misses
# that swaps leave get a buffer at their endpoint. The new buffers are placed with the other cells locked
# and a free site on each side, so that no neighbour's pin loses its access, and only their nets are
# routed again, with every other wire held (flow/eco_route.tcl). The first ECO of run r07 legalized its
# 107 buffers among movable cells without that room, and the router stopped on a neighbour's pin that had
# no access point (DRT-1231); in run r08 the router went over the whole block again and did not converge.
#
# The kit-update ECO runs the same repair on its own database, with the updated kit. The environment can
# then name ECO_IN, ECO_SPEF, ECO_OUT, KIT_RC (the updated layer RC set-up), ECO_RESERVE (0 leaves out
# the flow's setup reserve for the kit update, which the update has spent), ECO_CAUSES (file to which
# each threshold swap is added with its cause) and ECO_ROUTE (path and stem of the routing session's DEF
# and cell list).
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_in [eco_setting ECO_IN $::env(RESULTS)/10_detail_route.odb]
set eco_spef [eco_setting ECO_SPEF $::env(OBJECTS)/10_detail_route.spef]
set eco_out [eco_setting ECO_OUT $::env(RESULTS)/10_eco.odb]
set eco_route [eco_setting ECO_ROUTE $::env(OBJECTS)/10_eco_route]
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco_common.tcl
load_design $eco_in
if {[eco_setting KIT_RC ""] ne ""} {
  source $::env(KIT_RC)
}
# The parasitics come before the constraints: the SDC picks the register at the mean clock arrival as its
# port budgets' reference pin when it is read, and without the extraction it picks another. Run r12's
# views read the SDC first and timed idx_ready as met, which sign-off read at -9.9 ps.
read_routed_parasitics $eco_spef
set ::clock_tree_built 1
if {[eco_setting ECO_RESERVE 1]} {
  load_constraints
} else {
  read_sdc $::env(FUNC_SDC)
}
set swap_causes {}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_ADJUSTMENT)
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
    # An output port ends a path as an output too, and has no cell.
    if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} {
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
      lappend ::swap_causes [list $name $kind]
    }
    puts "$kind round $round: $count paths under $margin ps, [dict size $done] swaps"
    incr total [dict size $done]
    if {[dict size $done] == 0} {
      break
    }
  }
  return $total
}

# Hold buffers at an endpoint, {pin needed} in ps, where the pin's setup slack keeps the room
set hold_buffers {}
proc buffer_endpoints {needs room} {
  set added 0
  foreach need $needs {
    lassign $need name delay
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $room + $delay} {
      puts "ECO: no setup room at $name ($setup ps) for $delay ps of hold"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set index [llength $::hold_buffers]
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name eco_hold_$index \
      -net_name eco_hold_${index}_net -location [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
    # insert_buffer makes the names unique with a number of its own, so the buffer is found as the pin's driver
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    lappend ::hold_buffers [get_full_name $buffer]
    incr added
  }
  return $added
}

# repair
# The scan enable is left free, so that the shift paths between flops are repaired too. A cell moves a
# step slower for hold only where its setup slack, the reserve included, keeps 15 ps.
unset_case_analysis [get_ports scan_en]
set hold_swaps [swap_paths hold $::env(ECO_HOLD_MARGIN) 15]

# hold buffers for what the swaps left, a buffer a round at each endpoint under the margin
for {set round 1} {$round <= 4} {incr round} {
  set needs {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN)] {
    set name [get_full_name [get_property $path endpoint]]
    if {[llength [get_pins -quiet $name]]} {
      lappend needs [list $name [expr {$::env(ECO_HOLD_MARGIN) - [get_property $path slack]}]]
    }
  }
  set added [buffer_endpoints $needs 15]
  puts "hold round $round: [llength $needs] endpoints under $::env(ECO_HOLD_MARGIN) ps, $added buffers"
  if {$added == 0} {
    break
  }
}

# Hold misses of func and shift, each timed at SS, TT and FF in a session of its own (flow/eco_views.sh):
# a port's budget counts from the mean clock arrival of the corner timed, which this three-corner session
# does not give each corner.
# A buffer adds about 11 ps at FF, so a miss of up to that gets one buffer, and more as needed.
set needs {}
set handle [open $::env(ECO_VIEW_LIST)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
    set delay [expr {$::env(ECO_HOLD_MARGIN) - $slack}]
    for {set step 0} {$step < $delay} {set step [expr {$step + 11}]} {
      lappend needs [list $name $delay]
    }
  }
}
close $handle
puts "single-corner views: [buffer_endpoints $needs 15] buffers for [llength $needs] steps"

set setup_swaps [swap_paths setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]

# Setup misses of func and shift, each timed at SS, TT and FF in a session of its own (flow/eco_views.sh).
# A port path's budget counts from the corner's own clock arrival, which this session does not give: in
# run r10 the kit-update ECO left 6 endpoints from wb_tready at -4.9 ps at SS. Every cell of the worst
# path to each listed endpoint moves a step faster, where its hold slack keeps ECO_HOLD_MARGIN.
set handle [open [file rootname $::env(ECO_VIEW_LIST)]_setup.txt]
set unbuffer_targets {}
set view_endpoints 0
set view_swaps 0
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
    continue
  }
  set target [get_pins -quiet $name]
  if {[llength $target] == 0} {
    set target [get_ports -quiet $name]
  }
  if {[llength $target] == 0} {
    error "ECO: setup endpoint $name of the single-corner views is not in the design"
  }
  incr view_endpoints
  if {[eco_setting ECO_UNBUFFER_MARGIN ""] ne "" && $slack < $::env(ECO_UNBUFFER_MARGIN)} {
    lappend unbuffer_targets $name
  }
  set names {}
  foreach path [find_timing_paths -to $target -path_delay max -group_path_count 1] {
    foreach cell [path_cells $path] {
      lassign $cell inst pin
      lappend names [list [get_full_name $inst] [get_full_name $pin]]
    }
  }
  foreach pair $names {
    lassign $pair inst_name pin_name
    set inst [get_cells $inst_name]
    set faster [swapped [get_property $inst ref_name] -1]
    set hold [get_property [get_pins $pin_name] slack_min]
    if {$faster ne "" && ($hold eq "INF" || $hold > $::env(ECO_HOLD_MARGIN))} {
      replace_cell $inst $faster
      lappend swap_causes [list $inst_name setup]
      incr view_swaps
    }
  }
}
close $handle
puts "single-corner views: $view_swaps threshold swaps for setup on $view_endpoints endpoints"
incr setup_swaps $view_swaps

# Setup buffer removal, after the swaps. On the worst path to a listed endpoint that the views time under
# ECO_UNBUFFER_MARGIN (unset: none), a buffer whose input net feeds it alone and whose output net drives
# one cell pin is removed, and the cell before it drives that pin: a buffer in series with a short wire costs its own
# delay and gains little. In run r16 the kit-update ECO left idx_ready at -0.96 ps at SS on a path whose
# cells were all SLVT already, so no swap could mend it, with a BUFx6f (19.5 ps) between its AND2x4 and
# the port buffer. Repeaters halfway along the path's three long wires, tried first on the same
# database, took it to -67.5 ps: at SS each buffer costs 24 to 37 ps, more than it saves on a wire of
# 75 to 90 um. The port buffers (ECO_PORT_BUFFERS) and hold buffers stay, and the load pin's hold slack
# keeps ECO_HOLD_MARGIN and a buffer's delay at FF (ECO_UNBUFFER_HOLD_ROOM) for each buffer removed.
set removed_buffers {}
set unbuffer_loads {}
if {[eco_setting ECO_UNBUFFER_MARGIN ""] eq ""} {
  set unbuffer_targets {}
}
foreach target $unbuffer_targets {
  set object [get_pins -quiet $target]
  if {[llength $object] == 0} {
    set object [get_ports $target]
  }
  foreach path [find_timing_paths -to $object -path_delay max -group_path_count 1] {
    foreach cell [path_cells $path] {
      lassign $cell inst pin
      set name [get_full_name $inst]
      if {![string match "BUF*" [get_property $inst ref_name]] || [regexp $::env(ECO_PORT_BUFFERS) $name]
          || [regexp {^(eco_)?hold} $name] || [lsearch -exact $removed_buffers $name] >= 0} {
        continue
      }
      set in_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
      set out_net [get_nets -of_objects $pin]
      set fed [get_pins -of_objects $in_net -filter "direction == input"]
      set loads [get_pins -of_objects $out_net -filter "direction == input"]
      if {[llength $fed] != 1 || [llength $loads] != 1 || [llength [get_ports -quiet -of_objects $out_net]]
          || [llength [get_ports -quiet -of_objects $in_net]]} {
        continue
      }
      set hold [get_property $loads slack_min]
      if {$hold ne "INF" && $hold <= $::env(ECO_HOLD_MARGIN) + $::env(ECO_UNBUFFER_HOLD_ROOM)} {
        puts "ECO: no hold room at [get_full_name $loads] ($hold ps) to remove $name"
        continue
      }
      lappend removed_buffers $name
      lappend unbuffer_loads [get_full_name $loads]
      puts "ECO: buffer $name ([get_property $inst ref_name]) on the path to $target removed"
    }
  }
}
# remove_buffers takes the names as separate arguments; given none, it removes every buffer of the block.
if {[llength $removed_buffers]} {
  set before [llength [$block getInsts]]
  remove_buffers {*}$removed_buffers
  foreach name $removed_buffers {
    if {[$block findInst $name] ne "NULL"} {
      error "ECO: buffer $name was not removed"
    }
  }
  if {[llength [$block getInsts]] != $before - [llength $removed_buffers]} {
    error "ECO: removing [llength $removed_buffers] buffers changed [expr {$before - [llength [$block getInsts]]}] instances"
  }
}
# The joined nets lose their wires, and their load cells go to the routing session.
set unbuffer_cells {}
foreach name $removed_buffers pin_name $unbuffer_loads {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend unbuffer_cells [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
  lappend swap_causes [list $name setup]
}
puts "ECO: [llength $removed_buffers] buffers removed for setup on [llength $unbuffer_targets] endpoints under $::env(ECO_UNBUFFER_MARGIN) ps"
set_case_analysis 0 [get_ports scan_en]
puts "ECO: $hold_swaps threshold swaps for hold, [llength $hold_buffers] hold buffers, $setup_swaps swaps for setup"
# slew
# A pin over its limit gets a faster driver where there is a faster threshold. Where the pin still misses,
# the net gets a repeater (ECO_SLEW_BUFFER) halfway between its driver and the pin, which drives the loads
# that lie nearer to it than to the driver: in run r09 an SLVT port buffer drove a fill data bit 134 um
# away, 413 ps slow at SS against 320, most of it in the wire. A net of many loads is split, not handed
# whole to a weaker cell. The repeaters are legalized and routed with the hold buffers.
set repeaters {}
proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc repeat_net {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "ECO: no single driver pin on the net of [get_full_name $pin], no repeater"
    return 0
  }
  lassign [[sta::sta_to_db_pin $drivers] getAvgXY] found x1 y1
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found lx ly
    if {[distance $lx $ly $x $y] < [distance $lx $ly $x1 $y1]} {
      lappend loads $load
    }
  }
  if {$loads eq {}} {
    puts "ECO: no load of [get_full_name $net] nearer to a repeater than to its driver, no repeater"
    return 0
  }
  set index [llength $::repeaters]
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads -buffer_name eco_slew_$index \
    -net_name eco_slew_${index}_net -location [list [expr {$x / $::units}] [expr {$y / $::units}]]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  lappend ::repeaters [get_full_name $buffer]
  puts "ECO: repeater [get_full_name $buffer] on [get_full_name $net] takes [llength $loads] of its loads"
  return 1
}
proc slew_violators {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}
set slew_swaps 0
foreach name [slew_violators] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set faster [swapped [get_property $inst ref_name] -1]
    if {$faster ne ""} {
      replace_cell $inst $faster
      lappend swap_causes [list [get_full_name $inst] slew]
      incr slew_swaps
    }
  }
}
# what the swaps leave gets one repeater a net, the nets read before the first repeater moves a pin to a
# net of its own
set repeated [dict create]
foreach name [slew_violators] {
  set net [get_full_name [get_nets -of_objects [get_pins $name]]]
  if {![dict exists $repeated $net]} {
    dict set repeated $net $name
  }
}
dict for {net name} $repeated {
  repeat_net [get_pins $name]
}
puts "ECO: $slew_swaps threshold swaps for slew, [llength $repeaters] repeaters"

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# placement of the new buffers, every other cell locked, and their nets' wires destroyed
set added [lmap name [concat $hold_buffers $repeaters] {$block findInst $name}]
legalize_only $added
set rerouted [destroy_cell_wires $added]
puts "ECO: wires of $rerouted nets destroyed"
global_connect
check_supply_pins

if {[eco_setting ECO_CAUSES ""] ne ""} {
  set handle [open $::env(ECO_CAUSES) a]
  foreach cause $swap_causes {
    puts $handle [join $cause "\t"]
  }
  close $handle
}
write_db $eco_out

# The new buffers' nets are routed in a session of its own, from this DEF (flow/eco_route.tcl).
# With no changed cell the file is empty, and flow/eco_route.sh keeps this database as it is.
set handle [open ${eco_route}_cells.txt w]
foreach name [concat $hold_buffers $repeaters $unbuffer_cells] {
  puts $handle $name
}
close $handle
if {[llength $hold_buffers] + [llength $repeaters] + [llength $unbuffer_cells]} {
  write_def ${eco_route}.def
}
