# Writes the worst setup and hold slack of every port that is not a clock source, in ps, one port a line.
# A port without a constrained path reads 'none'.
proc write_port_slack {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set handle [open $path w]
  puts $handle "# port, worst setup slack, worst hold slack, in ps"
  set ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
  foreach port [lsort -dictionary -unique $ports] {
    if {$port in $clock_ports} continue
    set line $port
    foreach side {slack_max slack_min} {
      set slack [get_property [get_ports $port] $side]
      # OpenSTA reports an unconstrained port's slack as a very large number
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        append line " none"
      } else {
        append line [format " %.2f" $slack]
      }
    }
    puts $handle $line
  }
  close $handle
}
