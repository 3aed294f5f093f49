source flow/setup.tcl
source flow/scan.tcl
set placed [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build/4_place.def"}]
read_def $placed

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set failures {}

proc check {condition message} {
  global failures
  if {$condition} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

proc um {value} {
  global db_units
  expr {$value / double($db_units)}
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$core dy]) / [$core dx]}]
check [expr {abs($aspect - $aspect_ratio) < 0.05}] [format "core aspect ratio %.3f (target %.1f)" $aspect $aspect_ratio]

set cell_area 0.0
set macro_area 0.0
set banks {}
set buffers {}
set macros {}
# Fill cells of a final layout take no part.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    switch [$master getName] \
      $bank_master {lappend banks $inst} \
      $buffer_master {lappend buffers $inst}
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check [expr {$utilization <= 0.65}] [format "utilization %.1f %% (at most 65 %%)" [expr {100 * $utilization}]]

# MACROS
check [expr {[llength $banks] == 8 && [llength $buffers] == 2}] "8 banks and 2 ingress buffers"
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  if {!([$inst isFixed] || [$inst getPlacementStatus] eq "FIRM") ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend loose [$inst getName]
  }
  foreach other $macros {
    set box_b [$other getBBox]
    if {[$inst getId] < [$other getId] && [$box xMax] > [$box_b xMin] && [$box_b xMax] > [$box xMin] &&
        [$box yMax] > [$box_b yMin] && [$box_b yMax] > [$box yMin]} {
      lappend loose "[$inst getName] over [$other getName]"
    }
  }
}
check [expr {[llength $loose] == 0}] "macros fixed inside the core, apart ([llength $loose] faults: [lrange $loose 0 3])"

set banks [lsort -real -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
set bank_x [[[lindex $banks 0] getBBox] xMin]
set south_top [expr {[[[lindex $banks 0] getBBox] yMin] - round($side_halo * $db_units)}]
foreach {lower upper} $banks {
  set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  set rows [expr {$channel - 2 * $pin_halo}]
  check [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"}] \
    "pair [$lower getName] (MX) below [$upper getName] (R0), found [$lower getOrient] and [$upper getOrient]"
  check [expr {$rows >= 30.0 && $rows <= 50.0}] [format "channel of the pair holds %.1f um of rows beside two halos" $rows]
  check [expr {[[$lower getBBox] xMin] == $bank_x && [[$upper getBBox] xMin] == $bank_x}] "pair [$lower getName] is aligned in x"
}
set centre_offset [um [expr {abs(([$core xMin] + [$core xMax]) / 2 - ($bank_x + [[[lindex $banks 0] getBBox] dx] / 2.0))}]]
check [expr {$centre_offset < 1.0}] [format "bank stack centred within 1 um (%.2f)" $centre_offset]
foreach inst $buffers {
  set box [$inst getBBox]
  check [expr {[$box xMin] - [$core xMin] <= round(($side_halo + 1.0) * $db_units) && [$box yMax] <= $south_top}] \
    "[$inst getName] on the west side of the south zone"
}

# KEEP-OUTS
# The pin halo holds on the pin edge of each macro, the side halo elsewhere.
set keepouts {}
foreach macro $macros {
  lassign [keepout_box $macro] x_low y_low x_high y_high
  lappend keepouts [list $macro [expr {$x_low + 1}] [expr {$y_low + 1}] [expr {$x_high - 1}] [expr {$y_high - 1}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x_low y_low x_high y_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "no cell within $pin_halo um of a macro's pin edge or $side_halo um of its other edges ($intruders found)"
# SOUTH ZONE DENSITY
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $south_top} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
}
set south_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [[$inst getBBox] yMax] <= $south_top} {
    set south_cell_area [expr {$south_cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set south_density [expr {$row_area > 0 ? $south_cell_area / $row_area : 1.0}]
check [expr {$south_density <= $south_density_limit}] \
  [format "south zone density %.1f %% (at most %.0f %%)" [expr {100 * $south_density}] [expr {100 * $south_density_limit}]]

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match rx_* $name]} {
    set good [expr {$x <= [$core xMin] && $y < $south_top}]
  } elseif {[string match eg_* $name]} {
    set good [expr {$x >= [$core xMax] && $y < $south_top}]
  } else {
    set good [expr {$y <= [$core yMin]}]
  }
  if {!$good} {
    lappend misplaced $name
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their sides ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# LAYERS
lassign [split $signal_layers -] low_layer high_layer
set tech [[ord::get_db] getTech]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
check [expr {[[$tech findLayer $low_layer] getRoutingLevel] >= 1 && [[$tech findLayer $high_layer] getRoutingLevel] <= $metal5}] \
  "signal layers $signal_layers within Metal1-Metal5"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          incr high_pins
        }
      } elseif {$level > $metal5} {
        incr high_pins
      }
    }
  }
}
check [expr {$high_pins == 0}] "signal pins on Metal5 or below, supply pins on TopMetal1 ($high_pins off)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          incr high_wires
        }
      }
    }
  }
}
check [expr {$high_wires == 0}] "no grid shape on TopMetal2 ($high_wires found)"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers to the scan data
# pin of each flop in turn, until it reaches its scan_out port.
proc scan_successors {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getId] in $seen} {
      continue
    }
    lappend seen [$net getId]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
        continue
      }
      set inputs 0
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$inputs == 1 && ![is_scan_flop $inst]} {
        lappend queue $output
      }
    }
  }
  return $found
}

set stitched {}
set lengths {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr chain_count
  set chain [$bterm getName]
  set net [$bterm getNet]
  set domains {}
  set length 0
  set ending ""
  set last NULL
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set ending "[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[dict exists $stitched [$object getId]]} {
      set ending "a loop"
      break
    }
    dict set stitched [$object getId] $chain
    if {[flop_domain $object] ni $domains} {
      lappend domains [flop_domain $object]
    }
    incr length
    set last $object
    set net [[$object findITerm Q] getNet]
  }
  set index [string range $chain [string first \[ $chain] end]
  set ends_well [expr {$last ne "NULL" && ![is_first_stage $last]}]
  check [expr {$ending eq "scan_out$index" && [llength $domains] == 1 && $ends_well}] \
    "chain $chain: $length flops in $domains, to $ending[expr {$ends_well ? "" : ", last flop a synchronizer first stage"}]"
  lappend lengths $length
}
check [expr {$chain_count == $scan_chain_count}] "$chain_count scan chains (target $scan_chain_count)"

# Spare flops are unclocked and stay off the chains (make spare-reach). One
# whose output a later change has connected counts as logic again.
set flops 0
set unstitched 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
    if {[string match spare_i* [$inst getName]] && [[$inst findITerm Q] getNet] eq "NULL"} {
      incr spare_flops
      continue
    }
    incr flops
    if {![is_scan_flop $inst] || ![dict exists $stitched [$inst getId]]} {
      incr unstitched
    }
  }
}
check [expr {$unstitched == 0}] "every flop on a chain ($unstitched of $flops left off, $spare_flops spare flops apart)"
if {[llength $lengths]} {
  set mean [expr {double($flops) / $scan_chain_count}]
  set longest [tcl::mathfunc::max {*}$lengths]
  check [expr {$longest <= 1.25 * $mean}] [format "longest chain %d flops, at most 1.25 times the mean of %.0f" $longest $mean]
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failed"
  exit 1
}
puts "floorplan check: passed"
