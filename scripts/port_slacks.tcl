source flow/view_corner.tcl
set sdc $::env(SLACK_SDC)
set report $::env(SLACK_REPORT)

if {[info exists ::env(SLACK_MODEL)] && $::env(SLACK_MODEL) ne ""} {
  # WRAPPER
  # The view's cell under a top of the same ports, taken from the netlist.
  set model $::env(SLACK_MODEL)
  read_liberty $model
  set netlist [open $views/$design.v]
  set declarations {}
  set connections {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $connections]} {
    error "no ports in $views/$design.v"
  }
  set wrapper $figures/${design}_wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module ${design}_wrapper ([join [lmap connection $connections {string range $connection 1 [string first ( $connection]-1}] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_wrapper
  set ::clock_tree_built 1
  read_sdc $sdc
} else {
  read_routed_block $sdc
}

# ARCS OF THE VIEW
# Every clock of the block must reach the view's ports through arcs of its own.
if {[info exists model]} {
  foreach clock {core_clk rx_a_clk rx_b_clk} {
    set arcs [llength [get_timing_edges -from [get_pins block/$clock]]]
    puts "view arcs from $clock: $arcs"
    if {!$arcs} {
      error "$model has no arcs from $clock"
    }
  }
}

# PORT SLACKS
# Clock ports are left out. A port without a timed path is written as none,
# and one whose worst setup path ends on a path delay is marked bounded.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $report w]
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set line $name
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {$slack eq "" || abs($slack) > 1e6} {
      append line " none"
    } else {
      append line [format " %.4f" $slack]
      incr timed
    }
  }
  set direction [get_property $port direction]
  set path_end [lindex [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] $port -path_delay max] 0]
  append line [expr {$path_end ne "" && [$path_end is_path_delay] ? " bounded" : " clocked"}]
  puts $file $line
}
close $file
puts "[llength [concat [all_inputs] [all_outputs]]] ports, $timed slacks written to $report"
if {!$timed} {
  error "no port has a timed path"
}
