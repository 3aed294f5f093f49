set resume 3_pdn
source flow/setup.tcl
source flow/scan.tcl
read_sdc $sdc_file

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
file mkdir $build/reports

# SOUTH ZONE
# The zone ends a halo below the lowest bank.
set south_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set south_top [expr {min($south_top, [[$inst getBBox] yMin] - round($side_halo * $db_units))}]
  }
}

# MACRO REGISTERS
# A macro's clock-to-output leaves about 1.7 ns of the period, so each output
# is caught by a register in the rows beside its pin. The bank input
# registers and the bank clock gate follow in the same channel. All are placed
# and fixed before global placement, which then draws their logic to them.
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set row_penalty [expr {2 * $row_dbu}]
set register_depth [expr {8 * $row_dbu}]
set halo_dbu [expr {round($pin_halo * $db_units)}]

# Rows on the pin side of a macro, nearest first: above a mirrored macro,
# below the others.
proc facing_rows {block macro} {
  global halo_dbu register_depth
  set box [$macro getBBox]
  set rows {}
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span xMax] <= [$box xMin] || [$span xMin] >= [$box xMax]} {
      continue
    }
    if {[$macro getOrient] eq "MX"} {
      set distance [expr {[$span yMin] - [$box yMax] - $halo_dbu}]
    } else {
      set distance [expr {[$box yMin] - $halo_dbu - [$span yMax]}]
    }
    if {$distance >= 0 && $distance < $register_depth} {
      lappend rows [list $distance $row]
    }
  }
  lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}
}

# Nearest free site position to target in [low, high) of a row.
proc free_spot {taken low high width target origin step} {
  set candidates [list [expr {$origin + round(double($target - $origin) / $step) * $step}] \
    [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}] \
    [expr {$origin + int(floor(double($high - $width - $origin) / $step)) * $step}]]
  foreach interval $taken {
    lassign $interval start end
    lappend candidates [expr {$origin + int(ceil(double($end - $origin) / $step)) * $step}]
    lappend candidates [expr {$origin + int(floor(double($start - $width - $origin) / $step)) * $step}]
  }
  set best ""
  foreach x $candidates {
    if {$x < $low || $x + $width > $high} {
      continue
    }
    set free 1
    foreach interval $taken {
      lassign $interval start end
      if {$x < $end && $x + $width > $start} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($x - $target) < abs($best - $target))} {
      set best $x
    }
  }
  return $best
}

proc place_beside {inst pin_x rows low high} {
  global occupied row_penalty
  set width [[$inst getMaster] getWidth]
  set target [expr {$pin_x - $width / 2}]
  set best {}
  set rank 0
  foreach row $rows {
    set span [$row getBBox]
    lassign [$row getOrigin] origin_x origin_y
    set taken [expr {[info exists occupied($row)] ? $occupied($row) : {}}]
    set x [free_spot $taken [expr {max([$span xMin], $low)}] [expr {min([$span xMax], $high)}] \
      $width $target $origin_x [[$row getSite] getWidth]]
    if {$x ne ""} {
      set cost [expr {abs($x - $target) + $rank * $row_penalty}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $row]
      }
    }
    incr rank
  }
  if {$best eq ""} {
    error "no room for [$inst getName] beside its macro"
  }
  lassign $best cost x row
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  lappend occupied($row) [list $x [expr {$x + $width}]]
}

# Registers that feed a net, through at most two levels of gates.
proc source_registers {net depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[source_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

set pinned 0
foreach macro [concat [masters_of $block $bank_master] [masters_of $block $buffer_master]] {
  set is_bank [expr {[[$macro getMaster] getName] eq $bank_master}]
  set outputs {}
  set inputs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set pin_x [[$iterm getBBox] xCenter]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]} {
          lappend outputs [list [$load getInst] $pin_x]
        }
      }
    } elseif {$is_bank && [regexp {^A_(DIN|ADDR|MEN|WEN|REN)} $pin]} {
      foreach register [source_registers $net 2] {
        lappend inputs [list $register $pin_x]
      }
    } elseif {$is_bank && $pin eq "A_CLK"} {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend inputs [list [$driver getInst] $pin_x]
      }
    }
  }

  set rows [facing_rows $block $macro]
  set box [$macro getBBox]
  foreach group [list $outputs $inputs] {
    foreach entry [lsort -integer -index 1 $group] {
      lassign $entry inst pin_x
      if {[$inst getPlacementStatus] ne "FIRM"} {
        place_beside $inst $pin_x $rows [$box xMin] [$box xMax]
        incr pinned
      }
    }
  }
  puts [format "%-44s %3d output and %3d input registers in %d rows" [$macro getName] \
    [llength $outputs] [llength [lsort -unique [lmap entry $inputs {lindex $entry 0}]]] [llength $rows]]
}
puts "Macro registers fixed: $pinned"

# NORTH ZONE DENSITY
# The columns beside the bank stack carry the write and read buses between the
# south zone and the channels, and every wire of logic placed in them passes
# the column mouths beside the lowest pair. Partial blockages keep the columns
# sparse and leave the channels to the bank registers during global
# placement, so that the south zone holds the rest.
set core [$block getCoreArea]
set bank_box [[lindex [masters_of $block $bank_master] 0] getBBox]
set column_west [expr {([$bank_box xMin] - round($side_halo * $db_units)) / double($db_units)}]
set column_east [expr {([$bank_box xMax] + round($side_halo * $db_units)) / double($db_units)}]
set zone_low [expr {$south_top / double($db_units)}]
set zone_high [expr {[$core yMax] / double($db_units)}]
set north_blockages [list \
  [create_blockage -region [list [expr {[$core xMin] / double($db_units)}] $zone_low $column_west $zone_high] -max_density $column_density] \
  [create_blockage -region [list $column_east $zone_low [expr {[$core xMax] / double($db_units)}] $zone_high] -max_density $column_density] \
  [create_blockage -region [list $column_west $zone_low $column_east $zone_high] -max_density $channel_density]]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach blockage $north_blockages {
  odb::dbBlockage_destroy $blockage
}

# REGISTER CLOCK GATES
# Each gate outside the bank array stands at the centre of the registers that
# it drives, so that the tree below it is short. Legalizing follows with the
# port buffers.
set register_gates 0
foreach inst [$block getInsts] {
  if {![is_register_gate $inst]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count}]
  incr register_gates
}
puts "register clock gates placed at their registers: $register_gates"

# SCAN CHAINS
# Chains are shared out among the domains by flop count. Within a domain the
# flops are cut into bands by height, and each chain runs up the west half of
# its band and back down the east half, so both its ends lie near the bottom.
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set domain [flop_domain $inst]
    if {$domain eq ""} {
      error "no clock domain found for [$inst getName]"
    }
    dict lappend flops_by_domain $domain $inst
  }
}

# Each domain starts with one chain, and every further chain goes to the
# domain whose chains are longest at that point.
set chains_by_domain [dict create]
dict for {domain flops} $flops_by_domain {
  dict set chains_by_domain $domain 1
}
for {set k [dict size $chains_by_domain]} {$k < $scan_chain_count} {incr k} {
  set longest ""
  set longest_length 0.0
  dict for {domain count} $chains_by_domain {
    set length [expr {[llength [dict get $flops_by_domain $domain]] / double($count)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_by_domain $longest
}

proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

proc serpentine {flops strip_height descending} {
  set strips [dict create]
  foreach inst $flops {
    dict lappend strips [expr {int([flop_y $inst] / $strip_height)}] $inst
  }
  set order {}
  set rightward 1
  set keys [lsort -integer [dict keys $strips]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set strip [lsort -integer -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $strips $key]]
    lappend order {*}[expr {$rightward ? $strip : [lreverse $strip]}]
    set rightward [expr {!$rightward}]
  }
  return $order
}

set chains {}
set strip_height [expr {round(30.0 * $db_units)}]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
foreach domain [lsort [dict keys $flops_by_domain]] {
  set flops [lsort -integer -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [dict get $flops_by_domain $domain]]
  set count [dict get $chains_by_domain $domain]
  for {set k 0} {$k < $count} {incr k} {
    set band [lrange $flops [expr {$k * [llength $flops] / $count}] [expr {($k + 1) * [llength $flops] / $count - 1}]]
    set west {}
    set east {}
    foreach inst $band {
      if {[flop_x $inst] < $core_middle} {
        lappend west $inst
      } else {
        lappend east $inst
      }
    }
    set chain [concat [serpentine $west $strip_height 0] [serpentine $east $strip_height 1]]

    # End on a flop that is no synchronizer's first stage.
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {![is_first_stage [lindex $chain $last]]} {
        break
      }
    }
    if {$last < 0} {
      error "chain of $domain holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains [list $domain $chain]
  }
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

set index 0
foreach entry $chains {
  lassign $entry domain chain
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }

  # The chain's output replaces whatever held the port, a tie cell as a rule.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set driver [net_driver $old]
      if {$driver ne "NULL" && [llength [[$driver getInst] getITerms]] <= 3} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts [format "Scan chain %2d: %-8s %5d flops" $index $domain [llength $chain]]
  incr index
}

# CORE RESET DISTRIBUTION
# The synchronized core reset reaches about 7,800 flops over the whole strip.
# Left to repair, its far end became a chain of small buffers, 6.5 ns from the
# synchronizer to the bank channels, which fails recovery at 7.50 ns. A spine
# of sg13g2_buf_16 climbs the east column, one buffer for each band of the
# strip's height, and each drives the next one and a tap at the centre of its
# band's flops. Bands of the north zone are split into the west column, the
# bank channels and the east column. Repair then builds each tap's tree.
set reset_driver [[$block findInst core_reset_sync.bypass_cell] findITerm X]
set reset_net [$reset_driver getNet]

# Timing-driven global placement has already buffered the net: take its
# buffers out and hang every flop on the net again.
proc reset_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      error "reset net [$net getName] has an inverter, [$inst getName]"
    }
    if {![string match sg13g2_buf_* $master]} {
      lappend leaves $iterm
      continue
    }
    set output [[$inst findITerm X] getNet]
    lappend leaves {*}[reset_leaves $output]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $leaves
}
foreach iterm [reset_leaves $reset_net] {
  if {[$iterm getNet] ne $reset_net} {
    $iterm disconnect
    $iterm connect $reset_net
  }
}
set reset_band_height [expr {round(560.0 * $db_units)}]
set reset_spine_x [expr {([$core xMax] + round($column_east * $db_units)) / 2}]
set reset_groups [dict create]
foreach iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set band [expr {($y - [$core yMin]) / $reset_band_height}]
  set side middle
  if {$y >= $south_top && $x < round($column_west * $db_units)} {
    set side west
  } elseif {$y >= $south_top && $x > round($column_east * $db_units)} {
    set side east
  }
  dict lappend reset_groups [list $band $side] $iterm
}

proc reset_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output
  return $inst
}

set spine_input $reset_net
set spine_nets {}
foreach band [lsort -integer -unique [lmap key [dict keys $reset_groups] {lindex $key 0}]] {
  set band_y [expr {[$core yMin] + $band * $reset_band_height + $reset_band_height / 2}]
  set spine [reset_buffer reset_spine_$band $reset_spine_x $band_y]
  [$spine findITerm A] connect $spine_input
  set_dont_touch [get_cells [$spine getName]]
  set spine_input [[$spine findITerm X] getNet]
  lappend spine_nets [$spine_input getName]
  foreach side {west middle east} {
    if {![dict exists $reset_groups [list $band $side]]} {
      continue
    }
    set sinks [dict get $reset_groups [list $band $side]]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set tap [reset_buffer reset_tap_${band}_$side [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    [$tap findITerm A] connect $spine_input
    set tap_net [[$tap findITerm X] getNet]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
}
set_dont_touch [get_nets $spine_nets]
global_connect
puts "core reset: [llength $spine_nets] spine buffers, [dict size $reset_groups] taps"

# PORTS AND DESIGN RULES
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# SPARE CELLS
# Islands of spare gates for metal-only changes, placed once the logic is
# legal. A cell that a later repair or change adds can stand on any row, so
# the islands cover the rows rather than the cells of today. Row positions,
# every 10 um, are grouped by the nearest point of a checkerboard lattice
# whose Manhattan reach of spare_pitch tiles the core, and each group that
# holds logic takes an island at its centre (the point nearest to the
# farthest position). A centre off the rows moves to the nearest row
# position of its group, and an island is then added at any row position
# still out of reach. The specification's reach is 150 um: the other 15 um
# are left for the spread of an island and for legalization.
set spare_pitch 135.0
set spare_mix {}
set file [open flow/spares.tsv]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] cell count
  lappend spare_mix $cell $count
}
close $file

# Lattice points by their index along x + y and x - y
proc lattice_key {x y} {
  global spare_pitch
  list [expr {round(($x + $y) / (2 * $spare_pitch))}] [expr {round(($x - $y) / (2 * $spare_pitch))}]
}
set row_points {}
set lattice [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $db_units}]
  for {set x [expr {[$box xMin] / double($db_units) + 5.0}]} {$x < [$box xMax] / double($db_units)} {set x [expr {$x + 10.0}]} {
    lappend row_points [list $x $y]
    dict lappend lattice [lattice_key $x $y] [list $x $y]
  }
}
set logic_keys [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict set logic_keys [lattice_key [expr {([$box xMin] + [$box xMax]) / 2.0 / $db_units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $db_units}]] 1
}

set islands {}
set island_of_key [dict create]
dict for {key points} $lattice {
  if {![dict exists $logic_keys $key]} {
    continue
  }
  set sums {}
  set differences {}
  foreach point $points {
    lassign $point x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
  set centre_x [expr {($sum + $difference) / 2.0}]
  set centre_y [expr {($sum - $difference) / 2.0}]
  set nearest {}
  set nearest_distance Inf
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest $point
      set nearest_distance $distance
    }
  }
  set island [expr {$nearest_distance <= 10.0 ? [list $centre_x $centre_y] : $nearest}]
  lappend islands $island
  dict set island_of_key $key $island
}
foreach point $row_points {
  lassign $point x y
  set key [lattice_key $x $y]
  if {[dict exists $island_of_key $key]} {
    lassign [dict get $island_of_key $key] island_x island_y
    if {abs($x - $island_x) + abs($y - $island_y) <= $spare_pitch} {
      continue
    }
  }
  set covered 0
  foreach island $islands {
    lassign $island island_x island_y
    if {abs($x - $island_x) + abs($y - $island_y) <= $spare_pitch} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend islands $point
  }
}
set islands [lsort -real -index 0 [lsort -real -index 1 $islands]]

# Each island is four rows of about 15 um, legalized with the logic. Inputs
# are tied within the island, at most eight to a tie cell (the kit's fanout
# limit): the flop's reset and the NAND and AOI inputs high, the rest low.
# Outputs stay open, and the flop's clock is tied, so no spare is clocked or
# scanned.
proc spare_island {index x y} {
  global spare_mix db_units
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  foreach {cell count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [odb::dbInst_create $block [$db findMaster $cell] \
        spare_i${index}_[string range $cell 7 end]_$k]
    }
  }
  set high {}
  set low {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] eq "RESET_B" || [regexp {^sg13g2_(nand2|a21oi)_} [[$inst getMaster] getName]]} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
  }
  foreach {kind pins} [list hi $high lo $low] {
    for {set k 0} {$k * 8 < [llength $pins]} {incr k} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$kind] spare_i${index}_tie${kind}_$k]
      set net [odb::dbNet_create $block spare_i${index}_tie${kind}_${k}_net]
      [$tie findITerm L_[string toupper $kind]] connect $net
      foreach iterm [lrange $pins [expr {$k * 8}] [expr {$k * 8 + 7}]] {
        $iterm connect $net
      }
      lappend cells $tie
    }
  }
  set row_height [expr {round(3.78 * $db_units)}]
  set row_width [expr {round(15.0 * $db_units)}]
  set left [expr {round(($x - 7.5) * $db_units)}]
  set cursor_x $left
  set cursor_y [expr {round(($y - 7.56) * $db_units)}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor_x + $width > $left + $row_width && $cursor_x > $left} {
      set cursor_x $left
      incr cursor_y $row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x $width
  }
  return $cells
}

set spare_cells {}
set index 0
foreach island $islands {
  lappend spare_cells {*}[spare_island $index {*}$island]
  incr index
}

# The tree builder stops at a flop held from sizing, so the spare flops are
# held only once the trees are built.
foreach inst $spare_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets spare_i*_tie*_net]
global_connect
puts "spare cells: [llength $islands] islands, [llength $spare_cells] cells"
detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement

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
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[[$inst getBBox] yMax] <= $south_top} {
    set south_cell_area [expr {$south_cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set south_density [expr {$south_cell_area / $row_area}]

# REPORTS
set summary [list [format "south zone density %.1f %% below y = %.2f um (limit %.0f %%)" \
  [expr {100 * $south_density}] [expr {$south_top / double($db_units)}] [expr {100 * $south_density_limit}]]]
foreach clock {core_clk rx_a_clk rx_b_clk} {
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1 -corner slow]
  set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -corner slow]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  lappend summary [format "%-9s setup WNS %s ns, TNS %.3f ns over %d endpoints (slow corner)" $clock \
    [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}] $total [llength $failing]]
}
with_output_to_variable area { report_design_area }
with_output_to_variable totals {
  report_wns -digits 3
  report_tns -digits 3
}
lappend summary $area $totals
set report [open $build/reports/4_place.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

report_checks -path_delay max -group_path_count 3 -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/4_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/4_place_timing.rpt

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v

if {$south_density > $south_density_limit} {
  error [format "south zone density %.1f %% is over the limit" [expr {100 * $south_density}]]
}
