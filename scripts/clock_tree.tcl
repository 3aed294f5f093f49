set resume 6_route
source flow/setup.tcl
source scripts/routed_parasitics.tcl

set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set core_limit [expr {[info exists ::env(CORE_INSERTION_LIMIT)] ? $::env(CORE_INSERTION_LIMIT) : 3.0}]
set rx_limit [expr {[info exists ::env(RX_INSERTION_LIMIT)] ? $::env(RX_INSERTION_LIMIT) : 2.7}]
set insertion_limits [dict create core_clk $core_limit rx_a_clk $rx_limit rx_b_clk $rx_limit]

# MODES
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_mode shift
define_scene shift_slow -mode shift -liberty [lmap library [get_libs *slow*] {get_name $library}]
define_scene shift_fast -mode shift -liberty [lmap library [get_libs *fast*] {get_name $library}]
read_sdc -mode shift sdc/${design}_shift.sdc
set_mode func

# Slow scenes take the maximum-RC extraction and fast ones the minimum, as
# sign-off does.
read_routed_parasitics $build/6_route_max.spef {slow shift_slow}
read_routed_parasitics $build/6_route_min.spef {fast shift_fast}

# SINKS
# Register clock pins include the macros' clock pins. Clock gates are not
# sinks and are left out.
set sinks [all_registers -clock_pins]
if {![llength $sinks]} {
  error "no register clock pins in $build/6_route.odb"
}

# Late arrival of each sink's active edge, by clock, in one scene. Every sink
# is taken late, with the constraints' 5% derate, so that skew compares like
# with like and insertion is not understated. The arrival report gives
# early:late for the rising and the falling pin transition.
proc sink_arrivals {scene sinks} {
  set arrivals [dict create]
  foreach pin $sinks {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    foreach {line clock rise fall} [regexp -all -inline -line {^\((\S+) \^\) r (\S+) f (\S+)$} $text] {
      set window [expr {[string match -* $rise] ? $fall : $rise}]
      dict lappend arrivals $clock [list [lindex [split $window :] 1] $pin]
    }
  }
  return $arrivals
}

# Count, macro pins, earliest, mean, latest and skew of a list of
# {arrival pin} pairs.
proc spread {entries} {
  global bank_master buffer_master
  set sorted [lsort -real -index 0 $entries]
  set macro_pins 0
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
    if {[get_property [[lindex $entry 1] instance] ref_name] in [list $bank_master $buffer_master]} {
      incr macro_pins
    }
  }
  lassign [lindex $sorted 0] earliest first_pin
  lassign [lindex $sorted end] latest last_pin
  dict create count [llength $sorted] macro_pins $macro_pins earliest $earliest \
    mean [expr {$total / [llength $sorted]}] latest $latest skew [expr {$latest - $earliest}] \
    first_pin [get_full_name $first_pin] last_pin [get_full_name $last_pin]
}

proc figures {spread} {
  dict with spread {
    format "%5d sinks (%2d macro pins), insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
      $count $macro_pins $earliest $mean $latest $skew
  }
}

# GATE LEVELS
# The clock pins of the register gates, and the registers that each gate
# clocks through the buffers of its own tree. Figures at these levels are
# shown, not judged.
set gate_pins {}
set gated_registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match bank_array.* [$inst getName]]} {
    continue
  }
  lappend gate_pins [get_pins [$inst getName]/CLK]
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load findITerm SCD] ne "NULL"} {
        dict set gated_registers [string map {\\ {}} [$load getName]]/CLK 1
      } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm X] getNet]
      }
    }
  }
}

# INSERTION AND SKEW
# Each sink's functional domain is kept from the slow scene, so that scan_clk
# can be shown by the tree that it drives in shift mode.
set failures 0
set domain_of [dict create]
foreach {scene clocks judged} {
  slow       {core_clk rx_a_clk rx_b_clk} 1
  shift_slow {scan_clk}                   1
  fast       {core_clk rx_a_clk rx_b_clk} 0
  shift_fast {scan_clk}                   0
} {
  set arrivals [sink_arrivals $scene $sinks]
  foreach clock $clocks {
    if {![dict exists $arrivals $clock]} {
      puts "FAIL  $scene $clock: no sinks"
      incr failures
      continue
    }
    set spread [spread [dict get $arrivals $clock]]
    if {$scene eq "slow"} {
      foreach entry [dict get $arrivals $clock] {
        dict set domain_of [get_full_name [lindex $entry 1]] $clock
      }
    }

    set limits ""
    set result info
    if {$judged} {
      set result "ok  "
      set limits [format ", skew limit %.2f" $skew_limit]
      if {[dict get $spread skew] >= $skew_limit} {
        set result FAIL
      }
      if {[dict exists $insertion_limits $clock]} {
        set insertion_limit [dict get $insertion_limits $clock]
        append limits [format ", insertion limit %.2f" $insertion_limit]
        if {[dict get $spread latest] >= $insertion_limit} {
          set result FAIL
        }
      }
    }
    if {$result eq "FAIL"} {
      incr failures
    }
    puts [format "%s  %-10s %-8s %s%s" $result $scene $clock [figures $spread] $limits]
    puts "      earliest [dict get $spread first_pin], latest [dict get $spread last_pin]"

    if {$clock ne "scan_clk" && [llength $gate_pins]} {
      set levels [dict create]
      foreach entry [dict get $arrivals $clock] {
        set level [expr {[dict exists $gated_registers [get_full_name [lindex $entry 1]]] ? "behind gates" : "free"}]
        dict lappend levels $level $entry
      }
      set gate_arrivals [sink_arrivals $scene $gate_pins]
      if {[dict exists $gate_arrivals $clock]} {
        dict set levels "gate clock pins" [dict get $gate_arrivals $clock]
      }
      foreach level {"gate clock pins" "behind gates" free} {
        if {[dict exists $levels $level]} {
          puts [format "info  %-10s %-8s %-15s %s" $scene $clock $level [figures [spread [dict get $levels $level]]]]
        }
      }
    }

    if {$clock eq "scan_clk"} {
      set branches [dict create]
      foreach entry [dict get $arrivals $clock] {
        set name [get_full_name [lindex $entry 1]]
        set branch [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "no functional clock"}]
        dict lappend branches $branch $entry
      }
      dict for {branch entries} $branches {
        puts [format "info  %-10s %-8s on the %s tree: %s" $scene $clock $branch [figures [spread $entries]]]
      }
    }
  }
}

if {$failures} {
  puts "$failures clock tree checks failed"
  exit 1
}
puts "clock trees are within their skew and insertion limits"
