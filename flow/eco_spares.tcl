source flow/setup.tcl

# START
# The routed layout of the release is read from its DEF, because wires are
# turned into special wires below, which fails on a database read back.
read_def $build/start.def
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set eco_prefix $::env(ECO_PREFIX)
set patch_file $::env(ECO_SPARE_PATCH)
set register_pattern $::env(ECO_REGISTERS)
file mkdir $build/reports

# REGISTERS
# Bit I of the register is the flop whose name starts with the pattern and
# [I]. A flop that reset sets stores the bit inverted, and its output is
# signal qIn of the patch.
set registers [dict create]
set register_x 0
set register_y 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string first "$register_pattern\[" $name] != 0} {
    continue
  }
  if {![regexp {^\[([0-9]+)\]\$_DFFE_PN([01])P_$} [string range $name [string length $register_pattern] end] -> bit set]} {
    continue
  }
  dict set registers [expr {$set ? "q${bit}n" : "q$bit"}] [[$inst findITerm Q] getNet]
  lassign [$inst getLocation] x y
  set register_x [expr {$register_x + $x}]
  set register_y [expr {$register_y + $y}]
}
set register_count [dict size $registers]
if {$register_count == 0} {
  error "no register matches $register_pattern"
}
set register_x [expr {$register_x / $register_count}]
set register_y [expr {$register_y / $register_count}]
puts "registers: $register_count bits, centre ([expr {$register_x / $db_units}], [expr {$register_y / $db_units}]) um"

# SPARE ISLANDS
# Islands are ranked by the Manhattan distance of their centre from the
# register's centre. A spare is free while every input is on a tie net.
set island_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_i([0-9]+)_} [$inst getName] -> island]} {
    dict lappend island_cells $island $inst
  }
}
set island_rank {}
dict for {island cells} $island_cells {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set distance [expr {abs($centre_x - $register_x) + abs($centre_y - $register_y)}]
  lappend island_rank [list $island $distance $centre_x $centre_y]
}
set island_rank [lsort -real -index 1 $island_rank]

# A constant input keeps a tie of its value, or takes the island's first.
proc tie_net {iterm island kind} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [string match spare_i${island}_${kind}_*_net [$net getName]]} {
    return $net
  }
  set inst [[ord::get_db_block] findInst spare_i${island}_${kind}_0]
  if {$inst eq "NULL"} {
    error "island $island has no $kind cell"
  }
  [$inst findITerm [expr {$kind eq "tiehi" ? "L_HI" : "L_LO"}]] getNet
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_i*_tie* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# PATCH
set gates {}
set file [open $patch_file]
foreach line [split [string trim [read $file]] \n] {
  if {[string index $line 0] ne "#"} {
    lappend gates [split $line \t]
  }
}
close $file

set touched [dict create]
set new_nets [dict create]
proc patch_net {signal} {
  global block eco_prefix new_nets touched
  if {![dict exists $new_nets $signal]} {
    set net [odb::dbNet_create $block $eco_prefix$signal]
    dict set new_nets $signal $net
    dict set touched [$net getName] $net
  }
  dict get $new_nets $signal
}

# LOADS OF THE HELD VALUE
# Every load of a register bit but its scan successor moves to the patch's
# output heldI, which the patch drives with bit I of the held value. The
# register's own hold path is among those loads.
set moved_loads 0
foreach gate $gates {
  lassign $gate name rank cell pins
  foreach pin $pins {
    lassign [split $pin =] pin_name signal
    if {![regexp {^held([0-9]+n?)$} $signal -> bit]} {
      continue
    }
    set register_net [dict get $registers q$bit]
    set held_net [patch_net $signal]
    dict set touched [$register_net getName] $register_net
    foreach iterm [$register_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        $iterm disconnect
        $iterm connect $held_net
        incr moved_loads
      }
    }
  }
}

# WIRES OVER SPARE PINS
# A spare's output had no net, so the release routed other nets across it.
# For the islands near the register, each spare pin lists the nets whose
# Metal1, Via1 or Metal2 shapes come within 0.3 um of it. A net with wires on
# Metal5 or above, a clock net and a net under a routing rule are never
# routed again, so a spare under one of them is not taken.
set search_islands 10
set margin [expr {round(0.3 * $db_units)}]
set low_layers {Metal1 Via1 Metal2}
set high_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set island_boxes [dict create]
set pin_boxes [dict create]
foreach entry [lrange $island_rank 0 [expr {$search_islands - 1}]] {
  set island [lindex $entry 0]
  set outline {}
  foreach inst [dict get $island_cells $island] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set pin [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      dict lappend pin_boxes $island [list [$inst getName]/[[$iterm getMTerm] getName] {*}$pin]
      if {$outline eq {}} {
        set outline $pin
      } else {
        lassign $outline x0 y0 x1 y1
        set outline [list [expr {min($x0, [lindex $pin 0])}] [expr {min($y0, [lindex $pin 1])}] \
          [expr {max($x1, [lindex $pin 2])}] [expr {max($y1, [lindex $pin 3])}]]
      }
    }
  }
  dict set island_boxes $island $outline
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

set pin_blockers [dict create]
set high_nets [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set wire_box [$wire getBBox]
  set near {}
  dict for {island outline} $island_boxes {
    if {[overlaps [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]] $outline]} {
      lappend near $island
    }
  }
  if {$near eq {}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
    dict set high_nets [$net getName] 1
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set pieces [lmap box [[$shape getTechVia] getBoxes] {list [[$box getTechLayer] getName] \
        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]}]
    } else {
      set pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach piece $pieces {
      set layer [lindex $piece 0]
      if {$layer in $high_layers} {
        dict set high_nets [$net getName] 1
      }
      if {$layer ni $low_layers} {
        continue
      }
      foreach island $near {
        if {![overlaps [lrange $piece 1 4] [dict get $island_boxes $island]]} {
          continue
        }
        foreach pin [dict get $pin_boxes $island] {
          if {[overlaps [lrange $piece 1 4] [lrange $pin 1 4]]} {
            dict set pin_blockers [lindex $pin 0] [$net getName] 1
          }
        }
      }
    }
  }
}

# The free spares of the searched islands, with the wires over their pins.
set file [open $build/reports/eco_spare_pins.rpt w]
foreach entry [lrange $island_rank 0 [expr {$search_islands - 1}]] {
  lassign $entry island distance
  foreach inst [dict get $island_cells $island] {
    set lines {}
    foreach iterm [$inst getITerms] {
      set key [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $pin_blockers $key]} {
        foreach net [dict keys [dict get $pin_blockers $key]] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            lappend lines "[[$iterm getMTerm] getName]:$net[expr {[dict exists $high_nets $net] ? "(stays)" : ""}]"
          }
        }
      }
    }
    puts $file [format "%3d %5.0f %-28s %s" $island [expr {double($distance) / $db_units}] [$inst getName] [join $lines " "]]
  }
}
close $file

proc own_net {pin_name net_name} {
  set inst [[ord::get_db_block] findInst [lindex [split $pin_name /] 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
      return 1
    }
  }
  return 0
}

# Nets over the pins of a spare that are not its own ties.
proc blockers {inst pins} {
  global pin_blockers
  set nets {}
  foreach pin $pins {
    set key [$inst getName]/[lindex [split $pin =] 0]
    if {[dict exists $pin_blockers $key]} {
      foreach net [dict keys [dict get $pin_blockers $key]] {
        if {![own_net $key $net] && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

# SPARES
# Each gate takes the first free spare of its master in the island of its
# rank, or in the next nearest island with one, whose used pins lie under no
# wire that reaches Metal5. Other nets over those pins are routed again. Its
# inputs leave the island's ties for the patch's signals, and an input held at
# a constant stays on, or moves to, the island's tie of that value.
set used_cells {}
set report {}
set rerouted {}
foreach gate $gates {
  lassign $gate name rank cell pins
  set spare NULL
  foreach entry [lrange $island_rank [expr {$rank - 1}] [expr {$search_islands - 1}]] {
    lassign $entry island distance centre_x centre_y
    foreach inst [dict get $island_cells $island] {
      if {[[$inst getMaster] getName] ne $cell || [lsearch -exact $used_cells $inst] >= 0 || ![is_free $inst]} {
        continue
      }
      set nets [blockers $inst $pins]
      set high {}
      foreach net $nets {
        if {[dict exists $high_nets $net]} {
          lappend high $net
        }
      }
      if {$high ne {}} {
        puts "$name: [$inst getName] lies under $high, which stay as drawn"
        continue
      }
      set spare $inst
      break
    }
    if {$spare ne "NULL"} {
      break
    }
  }
  if {$spare eq "NULL"} {
    error "no free $cell for $name within the $search_islands nearest islands"
  }
  set rank [expr {[lsearch -exact [lmap entry $island_rank {lindex $entry 0}] $island] + 1}]
  lappend used_cells $spare
  foreach net $nets {
    dict set touched $net [$block findNet $net]
    if {$net ni $rerouted} {
      lappend rerouted $net
    }
  }
  foreach pin $pins {
    lassign [split $pin =] pin_name signal
    set iterm [$spare findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$cell has no pin $pin_name"
    }
    switch -regexp -- $signal {
      {^tie0$} { set net [tie_net $iterm $island tielo] }
      {^tie1$} { set net [tie_net $iterm $island tiehi] }
      {^q[0-9]+n?$} { set net [dict get $registers $signal] }
      default { set net [patch_net $signal] }
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getId] == [$net getId]} {
      continue
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  lappend report [format "%-10s %-22s island %3d (rank %d, %.0f um from the register) %s" $name $cell $island $rank \
    [expr {double($distance) / $db_units}] [$spare getName]]
}
puts [join $report \n]
puts "moved loads: $moved_loads, spares used: [llength $used_cells], nets over used pins routed again: [llength $rerouted] ([join $rerouted {, }]), nets touched: [dict size $touched]"

# CONNECTED LAYOUT
# The touched nets lose their wires and are routed below; every other wire
# stays as the release drew it.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $build/eco_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $build/eco_used.txt w]
puts $file [join [lsort [lmap inst $used_cells {$inst getName}]] \n]
close $file
write_def $build/eco_connected.def

# HELD WIRES
# Every other signal net becomes special, with its wires as special shapes,
# so that the router sees them as fixed and routes only the touched nets.
set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "held: $held_nets nets, $held_shapes shapes"

# ROUTE
# Only Metal2 to Metal4 take new wires, so that Metal5 and the top metals
# stay as they are. The touched nets are routed under the held nets' spacing
# rule, so that no new wire comes nearer than twice the spacing to a held
# reset or test net; the final DEF lists them without the rule, whose nets
# are the held ones alone.
set held_rule [$block findNonDefaultRule $::env(ECO_HELD_RULE)]
if {$held_rule eq "NULL"} {
  error "no routing rule $::env(ECO_HELD_RULE)"
}
foreach net [dict values $touched] {
  $net setNonDefaultRule $held_rule
}
set_routing_layers -signal Metal2-Metal4
global_route -verbose
set drc_report $build/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal4 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}
puts "router violations: $violations"

# Only the touched nets' wiring is read back from this DEF, so the held
# shapes are dropped before it is written.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroySWires $net
  }
}
write_def $build/eco_routed.def
