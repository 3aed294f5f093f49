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

# RX CLOCK INPUT BUFFERS
# The rx clock pins lie on the west edge, about 0.8 mm from their muxes. A
# buffer beside each pin drives that wire, so that the pin carries one buffer
# input. A timing view holds a pin as a lumped capacitance: with the wire on
# the pin (0.12 pF), the driver at the top saw all of it, where the block's
# extracted network shields part of it, and the slow view's rx data arcs came
# out about 0.02 ns from the block.
# The level's settings turn them on (RX_CLOCK_INPUT_BUFFERS = 1).
set rx_input_buffers {}
set rx_input_ports [expr {[info exists ::env(RX_CLOCK_INPUT_BUFFERS)] && $::env(RX_CLOCK_INPUT_BUFFERS) ? {rx_a_clk rx_b_clk} : {}}]
foreach port $rx_input_ports {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set location [list [expr {([$pin_box xCenter] / double($db_units)) + 15.0}] [expr {[$pin_box yCenter] / double($db_units)}]]
  set buffer [get_full_name [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -buffer_name ${port}_input \
    -net_name ${port}_buffered -location $location]]
  lappend rx_input_buffers $buffer
  puts "$port: input buffer $buffer at $location um, driving [llength $loads] pins"
}

set scan_clock_net [[[$block findInst core_clock_mux.mux_cell] findITerm A1] getNet]
set scan_clock_buffer [[net_driver $scan_clock_net] getInst]
$scan_clock_buffer setLocation [$clock_pin xCenter] [expr {$mux_y + round(3.78 * $db_units)}]
detailed_placement
foreach name {rx_a_clock_mux.mux_cell core_clock_mux.mux_cell rx_b_clock_mux.mux_cell} {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach buffer $rx_input_buffers {
  [$block findInst $buffer] setPlacementStatus FIRM
  set_dont_touch [get_cells $buffer]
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

# CORE CLOCK TRUNK
# core_clk climbs the east column beside the banks on a chain of strong
# buffers, since the macros close Metal1 to Metal4 over the middle of the
# strip. Each bank pair takes two taps from a buffer at its channel's end:
# one for the registers around its channel and one, kept early, for the
# pair's clock gates. The south zone takes one tap from the second trunk
# buffer, so that its tree, which is the deepest, starts three stages before
# the top pair. Pitch and budgets are derived in the specification.
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16
set gate_tap_cell sg13g2_buf_8
set trunk_pitch 1300.0           ;# um, longest trunk segment
set trunk_offset 20.0            ;# um, trunk east of the bank keep-outs

set core_mux [$block findInst core_clock_mux.mux_cell]
set core_root [[$core_mux findITerm X] getNet]

# Banks from the bottom up, in facing pairs with the lower bank mirrored.
set bank_boxes {}
foreach bank [masters_of $block $bank_master] {
  set box [$bank getBBox]
  lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bank getOrient]]
}
set bank_boxes [lsort -integer -index 1 $bank_boxes]
set channel_ys {}
foreach {lower upper} $bank_boxes {
  if {[lindex $lower 4] ne "MX" || [lindex $upper 4] ne "R0"} {
    error "banks are not in facing pairs: $lower, $upper"
  }
  lappend channel_ys [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}]
}
set north_y [expr {[lindex $bank_boxes 0 1] - round($side_halo * $db_units)}]
set trunk_x [expr {[lindex $bank_boxes 0 2] + round(($side_halo + $trunk_offset) * $db_units)}]

# Sinks by region: the registers and the register gates of the south zone, the
# registers of each pair, the bank gates of each pair. A bank gate belongs to
# the pair of the bank or read registers that it clocks, wherever the placer
# put it.
proc load_height {gate} {
  set sum 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sum [[[$iterm getInst] getBBox] yCenter]
      incr count
    }
  }
  expr {$sum / $count}
}

set regions [dict create]
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![is_register_gate $inst]} {
    set y [load_height $inst]
  }
  if {$y < $north_y} {
    set region [expr {[is_register_gate $inst] ? "south_gates" : "south"}]
  } elseif {[is_register_gate $inst]} {
    error "register clock gate [$inst getName] lies north of the south zone"
  } else {
    set pair 0
    for {set index 1} {$index < [llength $channel_ys]} {incr index} {
      if {abs($y - [lindex $channel_ys $index]) < abs($y - [lindex $channel_ys $pair])} {
        set pair $index
      }
    }
    set region [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "gates_$pair" : "pair_$pair"}]
  }
  dict lappend regions $region $iterm
}

# Places in database units, moved to the nearest legal site later.
proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name cell input x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_cell $inst $x $y
  return $inst
}

# Trunk buffers: one beside the mux, one at each channel whose next channel
# lies over a pitch away, and evenly spaced ones where a gap is still longer.
lassign [$core_mux getLocation] mux_x mux_y
set pitch [expr {round($trunk_pitch * $db_units)}]
set trunk_ys {}
set last_y $mux_y
foreach channel_y $channel_ys next_y [lrange $channel_ys 1 end] {
  set steps [expr {int(ceil(double($channel_y - $last_y) / $pitch))}]
  for {set step 1} {$step < $steps} {incr step} {
    lappend trunk_ys [expr {$last_y + $step * ($channel_y - $last_y) / $steps}]
  }
  if {$next_y ne "" && $next_y - $last_y > $pitch} {
    lappend trunk_ys $channel_y
    set last_y $channel_y
  }
}

set sinks {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
set trunk [list [add_buffer clkbuf_trunk_0 $trunk_cell $core_root $mux_x [expr {$mux_y + round(3 * 3.78 * $db_units)}]]]
foreach y $trunk_ys {
  set input [[[lindex $trunk end] findITerm X] getNet]
  lappend trunk [add_buffer clkbuf_trunk_[llength $trunk] $trunk_cell $input $trunk_x $y]
}
set trunk_nets [lmap inst $trunk {[$inst findITerm X] getNet}]
set trunk_heights [concat $mux_y $trunk_ys]

# Trunk net that passes a height: the output of the highest buffer at or
# below it.
proc trunk_net_at {y} {
  global trunk trunk_heights
  foreach inst $trunk height $trunk_heights {
    if {$height <= $y} {
      set net [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# A channel buffer at the east end of each channel drives the pair's two
# taps, so that a trunk segment carries its wire and buffer inputs only. With
# the branches of about 450 um on the trunk, one segment fed four taps and
# carried 0.52 pF with a slew of 0.22 ns.
set channel_buffers {}
foreach channel_y $channel_ys {
  lappend channel_buffers [add_buffer clkbuf_channel_[llength $channel_buffers] $trunk_cell [trunk_net_at $channel_y] \
    [expr {$trunk_x - round($trunk_offset * $db_units)}] $channel_y]
}

# Each tap stands at the centre of its sinks.
set taps [dict create]
set measured [dict create]
dict for {region iterms} $regions {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  if {$region in {south south_gates}} {
    set input [lindex $trunk_nets 1]
    # The level's settings may hang the register gates' tap one trunk
    # buffer earlier (SOUTH_GATES_TRUNK, the index of the trunk buffer), so
    # that the tap balance can bring their registers ahead.
    if {$region eq "south_gates" && [info exists ::env(SOUTH_GATES_TRUNK)]} {
      set input [lindex $trunk_nets $::env(SOUTH_GATES_TRUNK)]
    }
    set cell $tap_cell
  } else {
    set input [[[lindex $channel_buffers [lindex [split $region _] 1]] findITerm X] getNet]
    set cell [expr {[string match gates_* $region] ? $gate_tap_cell : $tap_cell}]
  }
  set tap [add_buffer clkbuf_tap_$region $cell $input $x $y]
  set output [[$tap findITerm X] getNet]
  set registers {}
  foreach iterm $iterms {
    $iterm connect $output
    if {[string match *gates* $region]} {
      foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [is_scan_flop [$load getInst]]} {
          lappend registers [[$load getInst] getName]/CLK
        }
      }
    } elseif {[is_scan_flop [$iterm getInst]]} {
      lappend registers [[$iterm getInst] getName]/CLK
    }
  }
  dict set taps $region $tap
  dict set measured $region $registers
  puts [format "tap %-8s %4d sinks at %.0f %.0f um, on %s" $region [llength $iterms] \
    [expr {$x / double($db_units)}] [expr {$y / double($db_units)}] [$input getName]]
}
detailed_placement
foreach inst [concat $trunk $channel_buffers [dict values $taps]] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "%-24s %-14s %7.1f %7.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($db_units)}] [expr {$y / double($db_units)}]]
}

# READ CLOCKS
# The 64 read registers of a bank lie in one row across the bank's width. They
# are clocked over two levels, a strong buffer beside the read gate and a leaf
# buffer for every eight registers along the row, where the tree builder
# spends four levels on them, which would put the read registers 0.6 ns after
# the bank clock.
set read_trees 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [is_register_gate $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  foreach load $loads {
    [lindex $load 2] disconnect
  }
  lassign [$inst getLocation] x y
  set root [add_buffer clkbuf_read_$read_trees $tap_cell $gated $x [expr {$y + round(3.78 * $db_units)}]]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    set y [lindex $group 0 1]
    set leaf [add_buffer clkbuf_read_${read_trees}_[expr {$first / 8}] sg13g2_buf_8 [[$root findITerm X] getNet] $x $y]
    foreach load $group {
      [lindex $load 2] connect [[$leaf findITerm X] getNet]
    }
  }
  incr read_trees
}

# A buffer ahead of each bank gate holds the bank clock about 0.3 ns before
# the bank's read registers, as the read path needs, and no earlier, since
# the bank clock counts in the skew of core_clk.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [is_register_gate $inst]} {
    continue
  }
  set macro_pins 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  if {$macro_pins} {
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell sg13g2_buf_2 -buffer_name clkbuf_bank \
      -net_name clknet_bank -location [list [expr {$x / double($db_units)}] [expr {$y / double($db_units) + 3.78}]]
  }
}
detailed_placement
puts "read clock trees: $read_trees"

# The trunk is routed wide and spaced on the two upper signal layers.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# RX TAPS
# Behind each rx mux the descriptor gates take a tap apart from the registers,
# so that the two branches can be balanced like the taps of core_clk. The taps
# stand beside the mux, which would drive a long wire badly, and the tree
# builder takes each branch from there.
set rx_taps [dict create]
set rx_measured [dict create]
foreach clock {rx_a_clk rx_b_clk} {
  set mux_inst [$block findInst [string map {_clk _clock_mux.mux_cell} $clock]]
  set root [[$mux_inst findITerm X] getNet]
  lassign [$mux_inst getLocation] mux_x mux_y
  set row [expr {round(3.78 * $db_units)}]
  set groups [dict create registers {} gates {}]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [expr {[is_register_gate [$iterm getInst]] ? "gates" : "registers"}] $iterm
    }
  }
  dict set rx_taps $clock {}
  dict set rx_measured $clock {}
  dict for {kind iterms} $groups {
    if {![llength $iterms]} {
      error "$clock has no [string trimright $kind s] sinks"
    }
    set tap [add_buffer clkbuf_tap_${clock}_$kind $tap_cell $root $mux_x \
      [expr {$mux_y + ($kind eq "registers" ? 2 : 3) * $row}]]
    set registers {}
    foreach iterm $iterms {
      $iterm connect [[$tap findITerm X] getNet]
      if {$kind eq "gates"} {
        foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
          if {[$load isInputSignal] && [is_scan_flop [$load getInst]]} {
            lappend registers [[$load getInst] getName]/CLK
          }
        }
      } elseif {[is_scan_flop [$iterm getInst]]} {
        lappend registers [[$iterm getInst] getName]/CLK
      }
    }
    dict set rx_taps $clock $kind $tap
    dict set rx_measured $clock $kind $registers
    puts [format "tap %-18s %4d sinks" ${clock}_$kind [llength $iterms]]
  }
}
detailed_placement
foreach clock [dict keys $rx_taps] {
  dict for {kind tap} [dict get $rx_taps $clock] {
    $tap setPlacementStatus FIRM
  }
}

# LEVEL BELOW THE REGISTER GATES
# Each register gate drives at most eight loads. Its registers are cut by
# location into groups of at most eight, and each group takes one buffer at
# its centre, the smallest that keeps the registers' clock slew under
# slew_aim at the typical corner. A gate whose registers make one group
# drives them itself where its own slew allows. Left to the tree builder,
# this level took about 3,400 sg13g2_buf_16, whose input load slowed the
# gates and put 0.31 ns on the mean arrival of core_clk.
set group_size 8
set slew_aim 0.12                ;# ns, typical corner, 150 ps limit at the pins
set gate_slew_aim 0.06           ;# ns, typical corner, on the gate's own net

# Routed, the short nets of this level carry about twice the wire capacitance
# of set_wire_rc -clock, because of the via stacks up to the clock layers (a
# state gate's net, 0.013 pF by the estimate, took 0.026 pF). Sizes and
# reach are set with the routed figure, since a small driver's slew follows
# it closely.
set clock_wire_cap 2.9e-04       ;# pF/um

# Output slew at the typical corner in ns per pF of load, and the slew at no
# load, from the rise transition tables at an input slew of 0.1 ns.
# A slot's start and end registers can stand over 0.7 mm from the gate, past
# the reach of an sg13g2_buf_8 (175 ps at the far pins, typical corner), so
# such a group takes an sg13g2_buf_16.
set slew_slopes {sg13g2_buf_1 3.96 sg13g2_buf_2 1.95 sg13g2_buf_4 0.95 sg13g2_buf_8 0.49 sg13g2_buf_16 0.24}
set gate_slew_slope 3.84
set slew_floor 0.015

proc pin_capacitance {iterm} {
  get_property [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance
}

# Pin load plus wire of a driver at x y. The wire is taken as the half
# perimeter of the box around the driver and its pins, stretched by half the
# square root of the pin count for the Steiner branches.
proc net_load {x y iterms} {
  global clock_wire_cap db_units
  set capacitance 0.0
  set xs [list $x]
  set ys [list $y]
  foreach iterm $iterms {
    set capacitance [expr {$capacitance + [pin_capacitance $iterm]}]
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($db_units)}]
  set stretch [tcl::mathfunc::max 1.0 [expr {0.5 * sqrt([llength $iterms])}]]
  expr {$capacitance + $clock_wire_cap * $span * $stretch}
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc span {iterms} {
  set xs [lmap iterm $iterms {[[$iterm getInst] getBBox] xCenter}]
  set ys [lmap iterm $iterms {[[$iterm getInst] getBBox] yCenter}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Groups of at most group_size pins, as few as the count allows. The pins are
# cut in two, in order of x or of y, where the two parts together span the
# least and need no more groups than the whole, until every part fits. A
# plain cut by count put a slot's start and end registers, which lie apart
# from its length, into a group with part of the length.
proc location_groups {iterms} {
  global group_size
  set count [expr {([llength $iterms] + $group_size - 1) / $group_size}]
  if {$count <= 1} {
    return [list $iterms]
  }
  set best ""
  foreach axis {xCenter yCenter} other {yCenter xCenter} {
    set keyed [lmap iterm $iterms {
      set box [[$iterm getInst] getBBox]
      list [$box $axis] [$box $other] [[$iterm getInst] getName] $iterm
    }]
    set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
    for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
      set rest [expr {[llength $sorted] - $cut}]
      if {($cut + $group_size - 1) / $group_size + ($rest + $group_size - 1) / $group_size > $count} {
        continue
      }
      set first [lrange $sorted 0 [expr {$cut - 1}]]
      set second [lrange $sorted $cut end]
      set cost [expr {[span $first] + [span $second]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $first $second]
      }
    }
  }
  concat [location_groups [lindex $best 1]] [location_groups [lindex $best 2]]
}

proc smallest_buffer {x y iterms} {
  global slew_slopes slew_floor slew_aim
  set load [net_load $x $y $iterms]
  foreach {cell slope} $slew_slopes {
    if {$slew_floor + $slope * $load <= $slew_aim} {
      return $cell
    }
  }
  return $cell
}

set register_gates {}
set gate_level_cells [dict create]
set gate_level_buffers {}
set buffered_gates 0
set direct_gates 0
set far_groups 0
set far_reach 600                ;# um
# Where the far groups' registers set the latest arrival of core_clk, the
# level's settings name the smallest cell of their second buffer, so that
# it adds as little delay as it can.
set far_floor [expr {[info exists ::env(FAR_BUFFER_FLOOR)] ? $::env(FAR_BUFFER_FLOOR) : ""}]
foreach inst [$block getInsts] {
  if {[is_register_gate $inst]} {
    lappend register_gates $inst
  }
}
foreach gate $register_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [location_groups $loads]
  lassign [centre [list [$gate findITerm GCLK]]] gate_x gate_y
  if {[llength $groups] == 1 && $slew_floor + $gate_slew_slope * [net_load $gate_x $gate_y $loads] <= $slew_aim} {
    incr direct_gates
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  # A slot's start and end registers can lie a millimetre from its length
  # registers, and the gate's net is routed on the clock layers, where it
  # came out at twice its estimate. Buffers are drawn towards the gate, so
  # that they and not the weak gate drive the wires and its net keeps within
  # gate_slew_aim. With buffers at their groups' centres, 50 um from the
  # gate, the routed gate level grew by up to 0.1 ns over the estimate that
  # the tap trees were balanced on. The reach is set again once the buffers
  # are sized.
  set cells [lrepeat [llength $groups] sg13g2_buf_2]
  for {set pass 0} {$pass < 3} {incr pass} {
    set input_load 0.0
    foreach cell $cells {
      set input_load [expr {$input_load + [get_property [lindex [get_lib_pins */$cell/A] 0] capacitance]}]
    }
    set wire_budget [expr {max(0.0, (($gate_slew_aim - $slew_floor) / $gate_slew_slope - $input_load) / $clock_wire_cap)}]
    set reach [expr {$wire_budget / [llength $groups] * $db_units}]
    set places {}
    set sized {}
    foreach group $groups {
      lassign [centre $group] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance > $reach} {
        set x [expr {round($gate_x + ($x - $gate_x) * $reach / $distance)}]
        set y [expr {round($gate_y + ($y - $gate_y) * $reach / $distance)}]
      }
      lappend places [list $x $y]
      lappend sized [smallest_buffer $x $y $group]
    }
    if {$sized eq $cells} {
      break
    }
    set cells $sized
  }

  # A group whose centre lies over far_reach from its buffer takes a second
  # buffer at its centre. The load model above does not see the resistance
  # of such a wire: a slot's start and end registers 1.4 mm from their gate's
  # sg13g2_buf_16 came out at 0.21 ns at the typical corner, where 0.7 mm
  # had passed.
  set index 0
  foreach group $groups place $places cell $sized {
    lassign $place x y
    set buffer [add_buffer clkbuf_gate_${buffered_gates}_$index $cell $gated $x $y]
    set output [[$buffer findITerm X] getNet]
    lassign [centre $group] centre_x centre_y
    if {abs($centre_x - $x) + abs($centre_y - $y) > $far_reach * $db_units} {
      set far_cell [smallest_buffer $centre_x $centre_y $group]
      set cells_by_size [dict keys $slew_slopes]
      if {$far_floor ne "" && [lsearch $cells_by_size $far_cell] < [lsearch $cells_by_size $far_floor]} {
        set far_cell $far_floor
      }
      set far [add_buffer clkbuf_gate_${buffered_gates}_${index}_far $far_cell $output $centre_x $centre_y]
      set output [[$far findITerm X] getNet]
      lappend gate_level_buffers $far
      dict incr gate_level_cells $far_cell
      incr far_groups
    }
    foreach iterm $group {
      $iterm connect $output
    }
    lappend gate_level_buffers $buffer
    dict incr gate_level_cells $cell
    incr index
  }
  incr buffered_gates
}
detailed_placement
set slow_gates 0
foreach gate $register_gates {
  set output [$gate findITerm GCLK]
  lassign [centre [list $output]] x y
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {$slew_floor + $gate_slew_slope * [net_load $x $y $loads] > $gate_slew_aim} {
    incr slow_gates
  }
}
foreach buffer $gate_level_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
puts "register gates driving their registers: $direct_gates, through buffers: $buffered_gates ($gate_level_cells),\
  groups with a second buffer: $far_groups, over the gate slew aim by estimate: $slow_gates"

# CLOCK TREES
# The tree builder builds only below the register taps and the rx taps, so it
# keeps the trunk, the bank gate taps, the read clocks and the level below the
# register gates. It balances each gate by the delay of that level. Cells
# drive eight sinks at most, the fanout limit of the kit.
set tree_roots {}
dict for {region tap} $taps {
  if {![string match gates_* $region]} {
    lappend tree_roots [[[$tap findITerm X] getNet] getName]
  }
}
foreach clock [dict keys $rx_taps] {
  dict for {kind tap} [dict get $rx_taps $clock] {
    lappend tree_roots [[[$tap findITerm X] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_roots -sink_clustering_size 8 -distance_between_buffers 1000 -max_skew 0.2 -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc location_x {iterm} {
  lindex [[$iterm getInst] getLocation] 0
}

# Groups of at most eight loads of a net, side by side, each with a buffer of
# its own at the group's centre.
proc buffer_groups {loads cell name} {
  global db_units
  set loads [lsort -command {apply {{a b} {expr {[location_x $a] - [location_x $b]}}}} $loads]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / double([llength $group]) / $db_units}] [expr {$sum_y / double([llength $group]) / $db_units}]]
    set pins [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -buffer_name clkbuf_$name -net_name clknet_$name -location $location
    incr count
  }
  return $count
}

# The tree builder can leave the root of a compact tree driving all its
# leaves. Such a root gets a buffer for every eight leaves, so that no clock
# cell drives more than eight.
set split_buffers 0
foreach name $tree_roots {
  set loads {}
  set registers 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      incr registers [is_scan_flop [$iterm getInst]]
    }
  }
  if {[llength $loads] > 8 && $registers == 0} {
    incr split_buffers [buffer_groups $loads sg13g2_buf_8 split]
  }
}
puts "buffers added below tree roots with more than eight loads: $split_buffers"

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

proc load_counts {net} {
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
  list $loads $registers
}

# Latest arrival of a list of pins at the slow corner, derates included.
proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    foreach {line clock rise fall} [regexp -all -inline -line {^\((\S+) \^\) r (\S+) f (\S+)$} $text] {
      set arrival [lindex [split [expr {[string match -* $rise] ? $fall : $rise}] :] 1]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# EARLY READ CLOCKS OF THE INGRESS BUFFERS
# The core side of each ingress buffer is read straight into mover
# registers. Its clock pin joins the net of the movers' tap tree whose driver
# is read_advance ahead of their mean arrival, the nearer of two that are
# equally close in time, as the bank clocks are held ahead of their read
# registers. On a leaf net the read missed setup by 0.10 to 0.15 ns at
# 7.50 ns. The tap balance moves the whole tree, and the pin with it.
set read_advance 0.3             ;# ns
set distance_cost 1e-4           ;# ns per um of wire to the pin
# A pin later than its target costs setup at the read registers, which no
# repair after the tree mends, and an earlier one only hold margin, which
# hold repair buys back. On a 32-carrier layout a symmetric cost put one pin
# 0.05 ns ahead, and the read missed setup by 0.064 ns after routing.
set late_weight 4.0

proc tap_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [net_driver $net] ne "NULL"} {
    set inst [[net_driver $net] getInst]
    if {[string match clkbuf_tap_* [$inst getName]]} {
      return $inst
    }
    if {[$inst findITerm A] eq "NULL"} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

estimate_parasitics -placement
set early_pins {}
foreach entry $held_pins {
  lassign $entry iterm root_name
  if {$root_name ne [$core_root getName]} {
    continue
  }
  set inst_name [[$iterm getInst] getName]
  set port [lindex [split [[$iterm getMTerm] getName] _] 0]
  set readers {}
  set reader_taps [dict create]
  foreach pin [get_fanout -from [get_pins $inst_name/${port}_DOUT*] -endpoints_only] {
    set register [[sta::sta_to_db_pin $pin] getInst]
    if {[is_scan_flop $register]} {
      lappend readers [get_pins [$register getName]/CLK]
      dict incr reader_taps [tap_above [$register findITerm CLK]]
    }
  }
  if {![llength $readers]} {
    error "$inst_name/${port}_DOUT reaches no register"
  }
  set tap [lindex [lsort -stride 2 -index 1 -integer -decreasing $reader_taps] 0]
  if {$tap eq ""} {
    error "the registers that read $inst_name/${port}_DOUT hang on no tap"
  }
  set total 0.0
  foreach pin $readers {
    set total [expr {$total + [latest_arrival $pin]}]
  }
  set mean [expr {$total / [llength $readers]}]
  set target [expr {$mean - $read_advance}]

  set pin_box [$iterm getBBox]
  set candidates {}
  foreach net [tree_nets [[$tap findITerm X] getNet]] {
    if {[lindex [load_counts $net] 0] >= 8} {
      continue
    }
    set driver [net_driver $net]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / double($db_units)}]
    set arrival [latest_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set deviation [expr {$arrival - $target}]
    set cost [expr {($deviation > 0.0 ? $late_weight * $deviation : -$deviation) + $distance_cost * $distance}]
    lappend candidates [list $cost $net $distance]
  }
  set candidates [lsort -real -index 0 $candidates]
  set best [lindex $candidates 0]
  # The cost above takes the driver's arrival and a fixed cost per um, which
  # can leave a far pin late: on a 32-carrier layout one buffer's read clock
  # pin, 803 um from its driver, came 0.126 ns ahead of its registers against
  # 0.3 and missed setup once routed. The level's settings may have the first
  # few candidates tried on the pin itself (READ_PIN_TRIALS), each connected
  # in turn and judged by the pin's own arrival on the placement estimate.
  set trials [expr {[info exists ::env(READ_PIN_TRIALS)] ? $::env(READ_PIN_TRIALS) : 0}]
  if {$trials > 0} {
    set best ""
    foreach candidate [lrange $candidates 0 [expr {$trials - 1}]] {
      $iterm connect [lindex $candidate 1]
      estimate_parasitics -placement
      set deviation [expr {[latest_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] - $target}]
      $iterm disconnect
      set cost [expr {$deviation > 0.0 ? $late_weight * $deviation : -$deviation}]
      puts [format "  trial on %s: %.3f ns from the target" [[lindex $candidate 1] getName] $deviation]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [lindex $candidate 1] [lindex $candidate 2]]
      }
    }
  }
  $iterm connect [lindex $best 1]
  estimate_parasitics -placement
  set pin_name $inst_name/[[$iterm getMTerm] getName]
  puts [format "%s on %s, %.0f um from its driver, %.3f ns ahead of the mean of its %d read registers (slow)" \
    $pin_name [[lindex $best 1] getName] [lindex $best 2] [expr {$mean - [latest_arrival [get_pins $pin_name]]}] [llength $readers]]
  lappend early_pins $iterm
}

# Every other held pin joins the nearest leaf net of its own tree that has
# room under the fanout limit. Where every leaf is full, it takes a leaf
# buffer of its own on the nearest net that drives leaves and has room, so
# that it is clocked at the depth of the registers.
set macro_leaves 0
foreach entry $held_pins {
  lassign $entry iterm root_name
  if {$iterm in $early_pins} {
    continue
  }
  set pin_box [$iterm getBBox]
  set best ""
  set parent ""
  foreach net [tree_nets [$block findNet $root_name]] {
    lassign [load_counts $net] loads registers
    if {$loads >= 8} {
      continue
    }
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$registers > 0} {
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match clkbuf* [$inst getName]] \
        && [lindex [load_counts [[$inst findITerm X] getNet]] 1] > 0} {
        if {$parent eq "" || $distance < [lindex $parent 0]} {
          set parent [list $distance $net [[$inst getMaster] getName]]
        }
        break
      }
    }
  }
  if {$best ne ""} {
    $iterm connect [lindex $best 1]
    set joined [[lindex $best 1] getName]
  } elseif {$parent ne ""} {
    $iterm connect [lindex $parent 1]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set location [list [expr {[$pin_box xCenter] / double($db_units)}] [expr {[$pin_box yCenter] / double($db_units)}]]
    insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex $parent 2] -buffer_name clkbuf_macro \
      -net_name clknet_macro -location $location
    set joined "a leaf buffer of its own on [[lindex $parent 1] getName]"
    set best $parent
    incr macro_leaves
  } else {
    foreach net [tree_nets [$block findNet $root_name]] {
      puts "tree net [$net getName]: [load_counts $net] driven by [[net_driver $net] getInst] [[[net_driver $net] getInst] getName]"
    }
    error "no leaf net of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $joined [expr {[lindex $best 0] / double($db_units)}]]
}
puts "held pins on leaf buffers of their own: $macro_leaves"

# PROPAGATED CLOCKS
# Port budgets follow the built tree, so both modes are read again.
set ::clock_tree_built 1
read_sdc $sdc_file

# DELAY CELLS
# The largest cell that fits a gap, by its delay at the slow corner (roughly).
set delay_steps {sg13g2_dlygate4sd3_1 0.63 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.10}
proc delay_cell {gap} {
  global delay_steps
  foreach {master step} $delay_steps {
    if {$step <= $gap + 0.02} {
      return $master
    }
  }
  return ""
}

# TAP BALANCE
# The tree builder balances each tap's tree alone. Delay cells ahead of the
# earlier taps bring the latest register of every region to that of the
# latest region, so the spread of core_clk is that of one region. The bank
# clocks move with their region and stay ahead of its registers. The two taps
# of each rx tree are balanced in the same way.
#
# The level's settings may give each region the time by which routing
# makes its latest register later than this estimate (TAP_ROUTED_ALLOWANCE,
# region and ns in pairs). The taps are then balanced on the estimate plus
# that allowance, so that the routed regions end together.
set routed_allowance [expr {[info exists ::env(TAP_ROUTED_ALLOWANCE)] ? $::env(TAP_ROUTED_ALLOWANCE) : ""}]
proc routed_allowance {region} {
  global routed_allowance
  expr {[dict exists $routed_allowance $region] ? [dict get $routed_allowance $region] : 0.0}
}

proc balance_taps {taps measured} {
  global delay_cells delay_steps db_units
  estimate_parasitics -placement
  set latest [dict create]
  set routed [dict create]
  dict for {region pins} $measured {
    dict set latest $region [latest_arrival $pins]
    if {[dict get $latest $region] eq ""} {
      error "tap $region: no arrival at its [llength $pins] registers"
    }
    dict set routed $region [expr {[dict get $latest $region] + [routed_allowance $region]}]
  }
  set target [tcl::mathfunc::max {*}[dict values $routed]]
  dict for {region pins} $measured {
    set tap [dict get $taps $region]
    lassign [$tap getLocation] x y
    set location [list [expr {$x / double($db_units)}] [expr {$y / double($db_units) + 3.78}]]
    set start [dict get $latest $region]
    set count 0
    while {$count < 8} {
      set cell [delay_cell [expr {$target - [routed_allowance $region] - [dict get $latest $region]}]]
      if {$cell eq ""} {
        break
      }
      set inst [get_cells [insert_buffer -load_pins [get_pins [$tap getName]/A] -buffer_cell $cell \
        -buffer_name ${region}_delay -net_name ${region}_delayed -location $location]]
      lappend delay_cells $inst
      estimate_parasitics -placement
      dict set latest $region [latest_arrival $pins]
      incr count

      # A cell that overshoots is swapped for the next smaller one, since the
      # steps are coarse and the overshoot adds to the skew.
      set index [lsearch -exact $delay_steps $cell]
      while {[dict get $latest $region] + [routed_allowance $region] > $target + 0.03 \
        && $index + 2 < [llength $delay_steps]} {
        incr index 2
        replace_cell [get_full_name $inst] [lindex $delay_steps $index]
        estimate_parasitics -placement
        dict set latest $region [latest_arrival $pins]
      }
    }
    puts [format "tap %-18s %d delay cells adding %.3f ns, latest register %.3f ns against %.3f ns (slow, allowance %.3f ns)" \
      $region $count [expr {[dict get $latest $region] - $start}] [dict get $latest $region] \
      [expr {$target - [routed_allowance $region]}] [routed_allowance $region]]
  }
}

set delay_cells {}
balance_taps $taps $measured
foreach clock [dict keys $rx_taps] {
  set names [dict create]
  set pins [dict create]
  dict for {kind tap} [dict get $rx_taps $clock] {
    dict set names ${clock}_$kind $tap
    dict set pins ${clock}_$kind [dict get $rx_measured $clock $kind]
  }
  balance_taps $names $pins
}

# RX TREE DELAY
# In shift mode scan_clk drives all three trees as one clock, whose skew must
# stay under 0.6 ns like that of each functional clock. Delay cells ahead of
# both taps of each rx tree set its mean arrival after the core mean of this
# estimate by rx_offset, taken from the routed trees of the gated block:
# there the core tree comes about 0.24 ns later than estimated here, the rx
# trees, with their delay cells beside the taps, as estimated, and scan_clk
# reaches the core tree about 0.2 ns later against the rx trees than the
# functional clocks do.
# The level's settings may set another offset (RX_OFFSET, ns): with the taps
# balanced on routed allowances the core tree's estimate lies further below
# its routed arrival, and an rx input buffer adds to the functional rx path
# only.
set rx_offset [expr {[info exists ::env(RX_OFFSET)] ? $::env(RX_OFFSET) : 0.25}]
set core_mean [mean_clock_arrival core_clk slow]
foreach clock [dict keys $rx_taps] {
  set count 0
  while {$count < 8} {
    set cell [delay_cell [expr {$core_mean + $rx_offset - [mean_clock_arrival $clock slow]}]]
    if {$cell eq ""} {
      break
    }
    dict for {kind tap} [dict get $rx_taps $clock] {
      lassign [$tap getLocation] x y
      set location [list [expr {$x / double($db_units)}] [expr {$y / double($db_units) + 3.78}]]
      lappend delay_cells [get_cells [insert_buffer -load_pins [get_pins [$tap getName]/A] -buffer_cell $cell \
        -buffer_name ${clock}_delay -net_name ${clock}_delayed -location $location]]
    }
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s: %d delay cells ahead of each tap, mean arrival %.3f ns against %.3f ns of core_clk (slow)" \
    $clock $count [mean_clock_arrival $clock slow] $core_mean]
}
detailed_placement

# The trunk, taps, read clocks and delay cells are kept from sizing and hold
# repair.
foreach inst [$block getInsts] {
  if {[string match clkbuf_trunk_* [$inst getName]] || [string match clkbuf_channel_* [$inst getName]] \
    || [string match clkbuf_tap_* [$inst getName]] \
    || [string match clkbuf_read_* [$inst getName]] || [string match clkbuf_bank* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach cell $delay_cells {
  set_dont_touch $cell
}

# Spare flops, now that the trees are built
set_dont_touch [get_cells spare_i*_sdfrbpq_*]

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
