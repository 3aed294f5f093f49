set resume 4_place
source flow/setup.tcl
source flow/scan.tcl

# MODES
# The functional mode takes over the corners of the session. Shift mode is a
# second pair of scenes, so that hold repair sees the chain segments and the
# crossings that scan_clk times.
set_mode func
read_sdc $sdc_file

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
file mkdir $build/reports

# CLOCK MUXES
# The three muxes stand together beside the core_clk and scan_clk pins, at the
# height of the rx clock pins, so that scan_clk branches only at the muxes and
# the rx clocks run straight along the buffer channel. On the bottom row the
# rx clocks took the longer way, and in shift mode the trees of scan_clk lay
# 0.72 ns apart. The muxes are fixed, because the tree builder would otherwise
# move each mux to the middle of its sinks.
set clock_pin [[$block findBTerm core_clk] getBBox]
set mux_x [expr {[$clock_pin xCenter] - round(20 * $db_units)}]
set rx_pin_y [expr {([[[$block findBTerm rx_a_clk] getBBox] yCenter] + [[[$block findBTerm rx_b_clk] getBBox] yCenter]) / 2}]
set mux_y ""
foreach row [$block getRows] {
  set span [$row getBBox]
  if {[$span xMin] <= $mux_x && [$span xMax] >= $mux_x + round(60 * $db_units)} {
    if {$mux_y eq "" || abs([$span yMin] - $rx_pin_y) < abs($mux_y - $rx_pin_y)} {
      set mux_y [$span yMin]
    }
  }
}
foreach name {rx_a_clock_mux.mux_cell core_clock_mux.mux_cell rx_b_clock_mux.mux_cell} {
  set inst [$block findInst $name]
  $inst setLocation $mux_x $mux_y
  set mux_x [expr {$mux_x + round(20 * $db_units)}]
}
set scan_clock_net [[[$block findInst core_clock_mux.mux_cell] findITerm A1] getNet]
set scan_clock_buffer [[net_driver $scan_clock_net] getInst]
$scan_clock_buffer setLocation [$clock_pin xCenter] [expr {$mux_y + round(3.78 * $db_units)}]
detailed_placement
foreach name {rx_a_clock_mux.mux_cell core_clock_mux.mux_cell rx_b_clock_mux.mux_cell} {
  [$block findInst $name] setPlacementStatus FIRM
}

# SRAM CLOCK PINS
# The ingress buffers' clock pins come off the nets before the tree is built,
# since the tree builder balances macros apart from the registers. They are
# hung on the register tree afterwards. The banks are clocked behind their
# clock gates, which stay on the tree.
set held_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    lappend held_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held off the tree: [llength $held_pins]"

# CLOCK TREES
# Cells drive eight sinks at most, the fanout limit of the kit. Long
# repeater spacing keeps the core_clk trunk to the far banks short.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 1000 -max_skew 0.2 -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Nets of a tree, from its root down through the tree's buffers.
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Each held pin joins the nearest leaf net of its own tree that has room under
# the fanout limit.
foreach entry $held_pins {
  lassign $entry iterm root_name
  set pin_box [$iterm getBBox]
  set best ""
  foreach net [tree_nets [$block findNet $root_name]] {
    set loads 0
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
        if {[is_scan_flop [$load getInst]]} {
          incr registers
        }
      }
    }
    if {$registers == 0 || $loads >= 8} {
      continue
    }
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no leaf net of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect [lindex $best 1]
  puts [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[lindex $best 1] getName] [expr {[lindex $best 0] / double($db_units)}]]
}

# PROPAGATED CLOCKS
# Port budgets follow the built tree, so both modes are read again.
set ::clock_tree_built 1
read_sdc $sdc_file

# RX TREE DELAY
# In shift mode scan_clk drives all three trees as one clock, whose skew must
# stay under 0.6 ns like that of each functional clock. The rx trees are some
# 1.7 ns shorter than the core tree, so delay cells between each rx mux and its
# tree bring their mean to 0.45 ns before the core mean at the slow corner,
# which keeps them under their own 2.7 ns limit. Each step is the largest cell
# that fits the gap left (delays at the slow corner, roughly).
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set delay_steps {sg13g2_dlygate4sd3_1 0.63 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.10}
foreach {clock mux} {rx_a_clk rx_a_clock_mux.mux_cell rx_b_clk rx_b_clock_mux.mux_cell} {
  set mux_inst [$block findInst $mux]
  set root [[[$mux_inst findITerm X] getNet] getName]
  lassign [$mux_inst getLocation] x y
  set location [list [expr {$x / double($db_units)}] [expr {$y / double($db_units) + 3.78}]]
  set count 0
  while {$count < 8} {
    set gap [expr {$core_mean - 0.45 - [mean_clock_arrival $clock slow]}]
    set cell ""
    foreach {master step} $delay_steps {
      if {$step <= $gap + 0.05} {
        set cell $master
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    insert_buffer -net $root -buffer_cell $cell -buffer_name ${clock}_delay -net_name ${clock}_delayed -location $location
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s: %d delay cells, mean arrival %.3f ns against %.3f ns of core_clk (slow)" \
    $clock $count [mean_clock_arrival $clock slow] $core_mean]
}
detailed_placement

# The shift scenes come before their constraints, because the port delays
# count from the mean arrival at each scene.
set_mode shift
define_scene shift_slow -mode shift -liberty [lmap library [get_libs *slow*] {get_name $library}]
define_scene shift_fast -mode shift -liberty [lmap library [get_libs *fast*] {get_name $library}]
read_sdc -mode shift sdc/${design}_shift.sdc
set_mode func

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement

# HOLD REPAIR
# SRAM input hold is up to 1.05 ns at the slow corner, so the margin is kept at
# every scene of both modes.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
source flow/reports.tcl
set summary [list [hold_share $block] {*}[timing_summary]]
with_output_to_variable area { report_design_area }
lappend summary $area
set report [open $build/reports/5_cts.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

set clock_report $build/reports/5_cts_clocks.rpt
report_clock_latency -scenes slow -digits 3 > $clock_report
report_clock_latency -scenes fast -digits 3 >> $clock_report
report_clock_skew -scenes slow -digits 3 >> $clock_report
report_clock_skew -scenes fast -digits 3 >> $clock_report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $build/reports/5_cts_timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $build/reports/5_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/5_cts_timing.rpt

write_db $build/5_cts.odb
