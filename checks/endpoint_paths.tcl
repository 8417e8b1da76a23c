# Setup paths and slacks of every endpoint, for the ECO penalty estimate

proc pin_slew {pin edge} {
  if {$edge eq "^"} {
    return [get_property $pin slew_max_rise]
  }
  return [get_property $pin slew_max_fall]
}

proc net_capacitance {pin} {
  # a top-level port gives no net by -of_objects, so it is found by name
  if {[get_property $pin is_port]} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "" || $net eq "NULL"} {
    error "no net found at [get_full_name $pin]"
  }
  set scene [sta::cmd_scene]
  set total [expr {[$net capacitance $scene max] * 1e15}]
  set wire [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
  return "$total $wire"
}

proc write_endpoint_paths {file paths_per_endpoint} {
  set handle [open $file w]
  set path_ends [find_timing_paths -path_delay max -group_path_count 100000000 \
    -endpoint_path_count $paths_per_endpoint -unique_edges_to_endpoint]
  foreach path_end $path_ends {
    set points [get_property $path_end points]
    puts $handle "E\t[get_full_name [$path_end pin]]\t[expr {[$path_end slack] * 1e12}]\t[llength $points]"
    set first 1
    foreach point $points {
      set pin [$point pin]
      set edge [$point edge]
      set direction [get_property $pin direction]
      set is_port [get_property $pin is_port]
      if {$is_port} {
        set cell -
        set lib_pin -
      } else {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set lib_pin [get_property $pin lib_pin_name]
      }
      set drives [expr {($is_port && $direction eq "input") || (!$is_port && $direction eq "output")}]
      set loads [expr {$drives ? [net_capacitance $pin] : "- -"}]
      puts $handle [join [list P [get_full_name $pin] $edge [expr {[$point arrival] * 1e12}] [pin_slew $pin $edge] \
        $direction $is_port $cell $lib_pin {*}$loads] "\t"]
      # launch pins of the first stage, whose slews the first arc needs
      if {$first && !$is_port} {
        foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
          puts $handle "L\t[get_property $input lib_pin_name]\t[pin_slew $input ^]\t[pin_slew $input v]"
        }
      }
      set first 0
    }
  }
  close $handle
  return [llength $path_ends]
}

proc write_endpoint_slacks {file} {
  set handle [open $file w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    puts $handle "[get_full_name [$path_end pin]]\t[expr {[$path_end slack] * 1e12}]"
  }
  close $handle
}
