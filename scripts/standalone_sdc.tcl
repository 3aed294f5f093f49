lassign $argv project_sdc slow_file fast_file output typical_file
if {$output eq ""} {
  puts stderr "usage: standalone_sdc.tcl PROJECT_SDC ARRIVALS_SLOW ARRIVALS_FAST OUTPUT \[ARRIVALS_TYPICAL\]"
  exit 2
}
set corners [expr {$typical_file eq "" ? {slow fast} : {slow typical fast}}]

proc fail {message} {
  puts stderr "standalone_sdc: $message"
  exit 1
}

# ARRIVALS
# One line per clock: clock, corner, early, late, mean, shared credit, its
# spread, reference register.
set arrivals [dict create]
foreach {corner path} [list slow $slow_file fast $fast_file typical $typical_file] {
  if {$path eq ""} {
    continue
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 8} {
      fail "$path: malformed line '$line'"
    }
    lassign $line clock line_corner early late mean shared spread register
    if {$line_corner ne $corner} {
      fail "$path holds the $line_corner corner, not $corner"
    }
    foreach value [list $early $late $mean $shared $spread] {
      if {![string is double -strict $value]} {
        fail "$path: '$value' is no number"
      }
    }
    if {$early > $late} {
      fail "$path: $clock arrives early at $early, after its late $late"
    }
    dict set arrivals $clock $corner [list $early $late $mean $shared $register]
  }
  close $file
}

# Budget of a port against the reference register: inputs add the late
# arrival to -max and the early one to -min, outputs take the early one and
# the shared credit off -max and the late one less the credit off -min.
proc resolved {command clock side budget} {
  set term [dict get {
    set_input_delay,max {+ $CLOCK_late}
    set_input_delay,min {+ $CLOCK_early}
    set_output_delay,max {- $CLOCK_early - $CLOCK_shared}
    set_output_delay,min {- $CLOCK_late + $CLOCK_shared}
  } $command,$side]
  return "\[expr {$budget [string map [list CLOCK $clock] $term]}\]"
}

proc arrival_block {clock} {
  global arrivals corners
  foreach corner $corners {
    if {![dict exists $arrivals $clock $corner]} {
      fail "no $corner arrival of $clock"
    }
  }
  set lines [list \
    "# [string toupper $clock] ARRIVAL" \
    "# Port budgets on $clock count from its mean arrival at the block's" \
    "# registers. The figures are the early and late arrival (ns, derated) at" \
    "# the register nearest that mean, as the timer gave them on the routed" \
    "# block with the corner's extraction:"]
  foreach corner $corners {
    lassign [dict get $arrivals $clock $corner] early late mean shared register
    lappend lines "#   $corner: $register, mean of all registers [format %.4f $mean]"
  }
  lappend lines \
    "# Inputs add the late arrival to -max and the early one to -min. Outputs" \
    "# take the early arrival off -max and the late one off -min, and get back" \
    "# the pessimism of the clock path that the launching registers share with" \
    "# that register (${clock}_shared, the least over all output checks)."
  set first 1
  foreach corner $corners {
    lassign [dict get $arrivals $clock $corner] early late mean shared register
    if {$corner eq "fast"} {
      lappend lines "\} else \{"
    } elseif {$first} {
      lappend lines "if \{\$::view_corner eq \"$corner\"\} \{"
    } else {
      lappend lines "\} elseif \{\$::view_corner eq \"$corner\"\} \{"
    }
    set first 0
    lappend lines "  set ${clock}_early [format %.4f $early]" "  set ${clock}_late [format %.4f $late]" \
      "  set ${clock}_shared [format %.4f $shared]"
  }
  lappend lines "\}"
  return [join $lines \n]
}

# REWRITE
set file [open $project_sdc]
set lines [split [read $file] \n]
close $file

set edges [dict create]
set body {}
set skip 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set next [lindex $lines $index+1]
  if {[regexp {^if \{!\[info exists ::clock_tree_built\]\} \{$} $line]} {
    # The project's default of an unbuilt tree: the block handed over is routed.
    incr index 2
    if {[string trim [lindex $lines $index+1]] eq ""} {
      incr index
    }
    continue
  }
  if {[regexp {^if \{\$::clock_tree_built\} \{$} $line]} {
    if {[string trim $next] ne "set_propagated_clock \[all_clocks\]"} {
      fail "$project_sdc:[expr {$index + 2}]: unexpected line under the tree condition"
    }
    lappend body "# The block is routed, so its clocks are propagated." "set_propagated_clock \[all_clocks\]"
    incr index 2
    continue
  }
  if {[regexp {^source\s+\S*/sdc\.tcl$} $line]} {
    lappend body "<ARRIVALS>"
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    dict set edges $variable $clock
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} $line -> indent command variable side budget rest]} {
    if {![dict exists $edges $variable]} {
      fail "$project_sdc:[expr {$index + 1}]: \$$variable is no mean arrival"
    }
    set clock [dict get $edges $variable]
    lappend body "$indent$command -clock $clock -$side [resolved $command $clock $side $budget] $rest"
    continue
  }
  lappend body $line
}

# No call of the installed procedures, and no tree switch, may be left.
foreach line $body {
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}|^\s*source\s} $line]} {
    fail "unresolved line left: $line"
  }
}
if {![dict size $edges]} {
  fail "$project_sdc asks for no mean arrival"
}
set marker [lsearch -exact $body "<ARRIVALS>"]
if {$marker < 0} {
  fail "$project_sdc sources no arrival procedures"
}

set corner_words [expr {[llength $corners] == 2 ? "slow or fast" : "slow, typical or fast"}]
set block [list \
  "# CORNER" \
  "# The clock arrivals differ by corner. Set view_corner to $corner_words" \
  "# before reading this file, or VIEW_CORNER in the environment." \
  "if {!\[info exists ::view_corner\] && \[info exists ::env(VIEW_CORNER)\]} {" \
  "  set ::view_corner \$::env(VIEW_CORNER)" \
  "}" \
  "if {!\[info exists ::view_corner\] || \$::view_corner ni {$corners}} {" \
  "  error \"set view_corner to $corner_words before reading this SDC\"" \
  "}"]
foreach clock [lsort -unique [dict values $edges]] {
  lappend block "" [arrival_block $clock]
}
set body [lreplace $body $marker $marker [join $block \n]]

set target [open $output.part w]
puts $target "# Generated by scripts/standalone_sdc.tcl from $project_sdc and the routed block."
puts -nonewline $target [join $body \n]
close $target
file rename -force $output.part $output
