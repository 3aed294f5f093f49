lassign $argv source
set targets [lrange $argv 1 end]
if {$source eq "" || [llength $targets] == 0 || [llength $targets] % 2} {
  puts stderr "usage: corner_spef.tcl NOMINAL TARGET FACTOR \[TARGET FACTOR ...\]"
  exit 2
}

set in [open $source]
fconfigure $in -buffersize 1048576
set outs {}
foreach {target factor} $targets {
  set out [open $target.part w]
  fconfigure $out -buffersize 1048576
  lappend outs $out $factor
}

# SCALING
# Every capacitance takes the corner's factor and resistances stay, as in
# the route stage.
set in_cap 0
set nets 0
while {[gets $in line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set keyword [lindex [split $line] 0]
    set in_cap [expr {$keyword eq "*CAP"}]
    if {$keyword eq "*D_NET"} {
      lassign [split $line] keyword name total
      foreach {out factor} $outs {
        puts $out "*D_NET $name [expr {$total * $factor}]"
      }
      incr nets
      continue
    }
  } elseif {$in_cap && $line ne ""} {
    set cut [string last " " $line]
    set head [string range $line 0 $cut]
    set value [string range $line $cut+1 end]
    foreach {out factor} $outs {
      puts $out "$head[expr {$value * $factor}]"
    }
    continue
  }
  foreach {out factor} $outs {
    puts $out $line
  }
}
close $in
foreach {out factor} $outs {
  close $out
}

# A nominal file without nets is a broken extraction, not an empty design.
if {$nets == 0} {
  foreach {target factor} $targets {
    file delete $target.part
  }
  puts stderr "$source has no *D_NET sections"
  exit 1
}
foreach {target factor} $targets {
  file rename -force $target.part $target
}
puts "$nets nets scaled into [expr {[llength $outs] / 2}] corners"
