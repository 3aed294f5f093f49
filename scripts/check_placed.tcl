set resume 4_place
source flow/setup.tcl

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# SUPPLIES
# Cells added by repair and scan are joined to the rails by global_connect
# alone; one that missed it would be cut off in the layout.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  fail "[llength $open_supplies] supply pins on no supply net, such as [lrange $open_supplies 0 4]"
} else {
  puts "ok    every supply pin is on its supply net"
}

# MACROS
set before $failures
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros placed, not 10"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {$failures == $before} {
  puts "ok    [llength $macros] macros fixed inside the core, on the grid and apart"
}

# LEGALITY
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
}

if {$failures} {
  puts "$failures placed-design checks failed"
  exit 1
}
puts "placed design passes"
