set resume 5_cts
source flow/setup.tcl
source flow/reports.tcl

# MODES
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_mode shift
define_scene shift_slow -mode shift -liberty [lmap library [get_libs *slow*] {get_name $library}]
define_scene shift_fast -mode shift -liberty [lmap library [get_libs *fast*] {get_name $library}]
read_sdc -mode shift sdc/${design}_shift.sdc
set_mode func

set block [ord::get_db_block]
file mkdir $build/reports

# HELD NETS
# The resets and the test ports are held for long spans, and a neighbour
# that switches couples a glitch onto them. Their nets are routed at twice
# the spacing: the reset synchronizers' outputs and inner stages, the path
# reset requests from their ports through the gate with scan_mode to both
# synchronizers and out of them, rst_n, scan_en and scan_mode, each with
# every net behind it through buffers, inverters and delay cells. Nets that
# a repair adds take the rule before they are routed.
create_ndr -name held_spacing -spacing {Metal2:Metal5 *2}
proc held_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach sync {core_reset_sync rx_a_block_reset_sync rx_b_block_reset_sync} {
    lappend pending [[[$block findInst $sync.bypass_cell] findITerm X] getNet]
    foreach stage {first synced} {
      lappend pending [[[$block findInst "$sync.${stage}\$_DFF_PN0_"] findITerm Q] getNet]
    }
  }
  foreach sync {rx_a_path_request_sync rx_b_path_request_sync abort_a_sync abort_b_sync} {
    lappend pending [[[$block findInst "$sync.first\$_DFF_PN0_"] findITerm D] getNet]
    foreach stage {first q} {
      lappend pending [[[$block findInst "$sync.${stage}\$_DFF_PN0_"] findITerm Q] getNet]
    }
  }
  foreach port {rst_n rx_a_rst_n rx_b_rst_n scan_en scan_mode} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set found [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $found [$net getId]]} {
      continue
    }
    dict set found [$net getId] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}
proc assign_held_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule held_spacing]
  set nets [held_nets]
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
  puts "held nets: [llength $nets] at twice the spacing"
}
assign_held_rule

# The level's settings may set a floor for the buffers and inverters that
# drive held nets (HELD_DRIVER_FLOOR, a cell of the kit's buffers): with the
# smallest buffer, a scan_en leaf net of one trial layout, mostly coupled to
# a register-gate clock, came to 0.4201 of VDD on the flow's extraction,
# against the limit of 0.42. Drivers below the floor take it, keep it through
# the repairs, and the placement is legalized before routing.
if {[info exists ::env(HELD_DRIVER_FLOOR)] && $::env(HELD_DRIVER_FLOOR) ne ""} {
  set floor_master [[ord::get_db] findMaster $::env(HELD_DRIVER_FLOOR)]
  set raised 0
  foreach net [held_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
        $inst swapMaster $floor_master
        set_dont_touch [get_cells [$inst getName]]
        incr raised
      }
    }
  }
  detailed_placement
  check_placement
  puts "held-net drivers raised to $::env(HELD_DRIVER_FLOOR): $raised"
}

# GLOBAL ROUTE
# Metal2 and Metal3 keep most of their tracks free for the detailed router,
# which then spends far less time on crowded pins.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_route_congestion.rpt -verbose

estimate_parasitics -global_routing
set summary [list "global route" {*}[timing_summary]]
puts [join $summary \n]

# REPAIR ON GLOBAL ROUTES
# Setup reads worse on global routes than on the placement, so a round of
# repair runs only where an end now fails.
set missed 0
foreach scene {slow fast shift_slow shift_fast} {
  if {[sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0} {
    set missed 1
  }
}
if {$missed} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  assign_held_rule
  global_route -end_incremental
  estimate_parasitics -global_routing
  lappend summary "after repair" {*}[timing_summary]
  puts [join [lrange $summary end-4 end] \n]
}

# ANTENNAS
# Diodes go in on the global routes, with a margin below the allowed ratios
# for what the detailed router adds.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# CORNER PARASITICS
# Sign-off extracts with the same nominal rules and takes the capacitance
# 12 % up at the slow corner and 12 % down at the fast one. The flow times
# its own extraction the same way, so that its repairs see sign-off's slack.
proc scale_spef {source targets} {
  set in [open $source]
  fconfigure $in -buffersize 1048576
  set outs {}
  foreach {target factor} $targets {
    set out [open $target w]
    fconfigure $out -buffersize 1048576
    lappend outs $out $factor
  }
  set in_cap 0
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set keyword [lindex [split $line] 0]
      set in_cap [expr {$keyword eq "*CAP"}]
      if {$keyword eq "*D_NET"} {
        lassign [split $line] keyword name total
        foreach {out factor} $outs {
          puts $out "*D_NET $name [expr {$total * $factor}]"
        }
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
}

# KIT RESISTANCES
# The wire RC set for estimates leaves a tenth of the kit's via resistance in
# the database, and the extractor takes it from there. Extracted that way, a
# clock trunk net had a third of the resistance that sign-off extracts, and
# a routed block read 0.13 ns better on one path. Extraction therefore runs
# with the technology LEF's resistances, and the estimates keep theirs.
set kit_resistances {}
set tech_file [open $platform_dir/lef/sg13g2_tech.lef]
set tech_layer ""
while {[gets $tech_file line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set tech_layer $name
  } elseif {[regexp {^END\M} $line]} {
    set tech_layer ""
  } elseif {$tech_layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?(\S+)\s*;} $line -> ohms]} {
    dict set kit_resistances $tech_layer $ohms
  }
}
close $tech_file
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Cont Via1 Via2 Via3 Via4 TopVia1} {
  if {![dict exists $kit_resistances $name]} {
    error "the technology LEF gives no resistance for $name"
  }
}

proc extract_with_kit_resistances {} {
  global platform_dir kit_resistances
  set saved {}
  dict for {name ohms} $kit_resistances {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer ne "NULL"} {
      dict set saved $name [$layer getResistance]
      $layer setResistance $ohms
    }
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  dict for {name ohms} $saved {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

# DETAILED ROUTE
# The database is written before extraction, which drops the router's patches.
proc route_and_extract {label} {
  global build platform_dir block summary
  set drc_report $build/reports/6_route_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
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
  write_db $build/6_route.odb

  extract_with_kit_resistances
  write_spef $build/6_route.spef
  scale_spef $build/6_route.spef [list $build/6_route_max.spef 1.12 $build/6_route_min.spef 0.88]
  foreach {scene spef} {slow max shift_slow max fast min shift_fast min} {
    read_spef -corner $scene $build/6_route_$spef.spef
  }
  lappend summary "$label: router violations $violations, extracted" {*}[timing_summary] [hold_share $block]
  puts [join [lrange $summary end-5 end] \n]
}

route_and_extract "detailed route"

# ECO ROUNDS
# Extracted wires take back part of the margins that the placement kept.
# Paths under 0.1 ns of setup slack and ends under the hold margin are
# repaired on the routed design, and only the nets that changed are routed
# again. Sign-off read shift-mode hold at a scan_in port 0.07 ns worse than
# the flow at the fast corner, so the whole margin is kept. At 7.50 ns one
# round left the query-to-grant paths 0.08 ns short once extracted, because
# the repaired wires come out longer than estimated, so a round runs again
# while an end still fails, at most three times.
proc eco_needs {} {
  set needs {}
  foreach scene {slow fast shift_slow shift_fast} {
    if {[sta::worst_slack -max -scene $scene] < 0.1} {
      dict set needs setup 1
    }
    if {[sta::worst_slack -min -scene $scene] < 0.1} {
      dict set needs hold 1
    }
  }
  # Sign-off also takes pin capacitance from the maximum-RC extraction. A long
  # net from an ingress parser to its buffer's input came out 1% over its
  # driver's limit there, which the placement estimate had not shown, so the
  # round also repairs pins within 5% of their slew and capacitance limits.
  # The macros' data outputs carry a capacitance limit of zero in their
  # Liberty, which no repair can meet, so only those pins are left out.
  with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $electrical \n] {
    if {[string match "*VIOLATED*" $line] && ![string match "*.macro/?_DOUT*" $line]} {
      dict set needs design 1
    }
  }
  return $needs
}

# A round runs again while slow-corner setup is under 0.08 ns, since the
# repaired wires come out longer once routed, or while a pin breaks its
# limits: a hold buffer of the last round once left a macro input 10% over
# its slew limit.
proc eco_failing {} {
  foreach scene {slow fast shift_slow shift_fast} {
    if {[sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0} {
      return 1
    }
  }
  if {[sta::worst_slack -max -scene slow] < 0.08} {
    return 1
  }
  return [dict exists [eco_needs] design]
}

set eco_round 0
while {[dict size [set needs [eco_needs]]] > 0 && ($eco_round == 0 || [eco_failing]) && $eco_round < 3} {
  incr eco_round
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  if {[dict exists $needs setup]} {
    repair_timing -setup -setup_margin 0.1 -few_cells
  }
  if {[dict exists $needs hold]} {
    repair_timing -hold -hold_margin 0.1
  }
  detailed_placement
  check_placement
  assign_held_rule
  global_route -end_incremental
  route_and_extract "ECO round $eco_round"
}
with_output_to_variable area { report_design_area }
lappend summary $area

set report [open $build/reports/6_route.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

check_antennas -report_file $build/reports/6_route_antennas.rpt
set clock_report $build/reports/6_route_clocks.rpt
report_clock_latency -scenes slow -digits 3 > $clock_report
report_clock_latency -scenes fast -digits 3 >> $clock_report
report_clock_skew -scenes slow -digits 3 >> $clock_report
report_clock_skew -scenes fast -digits 3 >> $clock_report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $build/reports/6_route_timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $build/reports/6_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/6_route_timing.rpt
