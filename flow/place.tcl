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
    set south_top [expr {min($south_top, [[$inst getBBox] yMin] - round($macro_halo * $db_units))}]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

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

# PORTS AND DESIGN RULES
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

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
