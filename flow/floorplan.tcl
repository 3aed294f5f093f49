source flow/setup.tcl

read_verilog $build/synth.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

# OUTLINE
# The core is sized for the netlist after the flops take their scan twins, so
# each flop counts with the area of its twin.
set cell_area 0.0
set macro_area 0.0
set scan_allowance 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_allowance [expr {$scan_allowance + [$twin getWidth] * [$twin getHeight] / double($db_units * $db_units) - $area}]
  }
}
if {[info exists ::env(CELL_AREA_UM2)]} {
  set scan_cell_area $::env(CELL_AREA_UM2)
} else {
  set scan_cell_area [expr {$cell_area + $scan_allowance}]
}
set core_area [expr {($scan_cell_area + $macro_area) / $start_utilization}]

set site_width 0.48
set row_height 3.78
set core_width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect_ratio / $row_height) * $row_height}]

# FROZEN OUTLINE
# Each level's outline is fixed at its RTL freeze from its own netlist with
# scan, so later netlists keep it: gse_dedup's from the 16-carrier netlist,
# a configuration's from FROZEN_CORE (width and height in um). Before its
# freeze a configuration takes the computed one.
set frozen_core [expr {[info exists ::env(FROZEN_CORE)] ? $::env(FROZEN_CORE) : "1299.84 4551.12"}]
if {$frozen_core eq "computed"} {
  set frozen_core [list $core_width $core_height]
}
lassign $frozen_core frozen_core_width frozen_core_height
puts [format "Computed core %.2f x %.2f um, frozen core %.2f x %.2f um" \
  $core_width $core_height $frozen_core_width $frozen_core_height]
set core_width $frozen_core_width
set core_height $frozen_core_height
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]

puts [format "Cells %.0f um2, scan allowance %.0f um2, with scan %.0f um2" $cell_area $scan_allowance $scan_cell_area]
puts [format "Macros %.0f um2, core %.0f um2 at %.0f%%" $macro_area $core_area [expr {100 * $start_utilization}]]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_ux $die_uy]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# MACROS
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set banks [masters_of $block $bank_master]
set buffers [masters_of $block $buffer_master]
if {[llength $banks] != 8 || [llength $buffers] != 2} {
  error "expected 8 banks and 2 ingress buffers, found [llength $banks] and [llength $buffers]"
}

set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master_db getWidth] / double($db_units)}]
set bank_height [expr {[$bank_master_db getHeight] / double($db_units)}]
set buffer_master_db [[lindex $buffers 0] getMaster]
set buffer_width [expr {[$buffer_master_db getWidth] / double($db_units)}]
set buffer_height [expr {[$buffer_master_db getHeight] / double($db_units)}]

# Banks in facing pairs, from the north edge down. A pair holds an even and an
# odd bank so that each channel serves both read buses. The lower bank is
# mirrored, so its pin edge faces up into the channel.
set pin_channel [expr {ceil((2 * $pin_halo + $channel_rows) / $row_height) * $row_height}]
set pair_gap [expr {ceil(2 * $side_halo / $row_height) * $row_height}]
set bank_x [snap [expr {($core_lx + $core_ux - $bank_width) / 2}] $core_lx $site_width]
set top [snap $core_uy $core_ly $row_height]
for {set pair 3} {$pair >= 0} {incr pair -1} {
  set upper [lindex $banks [expr {2 * $pair + 1}]]
  set lower [lindex $banks [expr {2 * $pair}]]
  set upper_y [snap [expr {$top - $bank_height}] $core_ly $row_height]
  set lower_y [expr {$upper_y - $pin_channel - $bank_height}]
  place_macro -macro_name [$upper getName] -location [list $bank_x $upper_y] -orientation R0 -exact
  place_macro -macro_name [$lower getName] -location [list $bank_x $lower_y] -orientation MX -exact
  set top [expr {$lower_y - $pair_gap}]
}
set north_zone_y [expr {$top + $pair_gap - $side_halo}]

# Ingress buffers in the south-west corner as a facing pair, path A mirrored
# below path B, so that all their pins face one channel beside the rx pins.
# The channel holds both ingress writers and both movers' read registers, and
# opens east towards the scoreboard.
set buffer_channel [expr {ceil((2 * $pin_halo + $buffer_channel_rows) / $row_height) * $row_height}]
set buffer_a_y $core_ly
set buffer_b_y [expr {$buffer_a_y + $buffer_height + $buffer_channel}]
place_macro -macro_name [[lindex $buffers 0] getName] -location [list $core_lx $buffer_a_y] -orientation MX -exact
place_macro -macro_name [[lindex $buffers 1] getName] -location [list $core_lx $buffer_b_y] -orientation R0 -exact

foreach inst [concat $banks $buffers] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($db_units)}] [expr {[$box yMin] / double($db_units)}]]
}

# KEEP-OUTS
# Rows are cut around the keep-out of every macro, so no later step can place a
# cell there. The pin halo leaves room for the wires that fan out from the
# pins, and the gaps between bank pairs hold no rows at all. Rows are cut here
# rather than by the floorplan command, whose halo is the same on every side.
set keepouts [lmap inst [concat $banks $buffers] {keepout_box $inst}]
set shortest_row [expr {round(14.0 * $db_units)}]
foreach row [$block getRows] {
  set span [$row getBBox]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout x_low y_low x_high y_high
    if {$y_low < [$span yMax] && $y_high > [$span yMin] && $x_low < [$span xMax] && $x_high > [$span xMin]} {
      lappend cuts [list $x_low $x_high]
    }
  }
  if {![llength $cuts]} {
    continue
  }
  set pieces {}
  set x [$span xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x_low x_high
    if {$x_low > $x} {
      lappend pieces [list $x $x_low]
    }
    set x [expr {max($x, $x_high)}]
  }
  if {$x < [$span xMax]} {
    lappend pieces [list $x [$span xMax]]
  }
  set name [$row getName]
  set site [$row getSite]
  set step [$site getWidth]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x_low x_high
    set x_low [expr {$origin_x + int(ceil(double($x_low - $origin_x) / $step)) * $step}]
    set sites [expr {($x_high - $x_low) / $step}]
    if {$sites * $step >= $shortest_row} {
      odb::dbRow_create $block ${name}_$index $site $x_low $origin_y $orient HORIZONTAL $sites $step
      incr index
    }
  }
}
puts "Rows after the keep-outs: [llength [$block getRows]]"
puts [format "North zone from y = %.2f um, south zone %.2f um tall" $north_zone_y [expr {$north_zone_y - $core_ly}]]

# PINS
# Every signal pin of gse_dedup stands where release 1.1 has it, so that the
# chip sees the same pins: flow/pins.tsv comes from 1.1's abstract (make
# pin-table). There the rx pins share the west end of the buffer channel,
# path A below path B, the egress pins stand on the upper part of the south
# zone's east edge, where the release meets the read buses coming down the
# east column, and the clock, reset and scan pins in the middle of the south
# edge east of the buffers. A configuration with an outline of its own sets
# PIN_TABLE empty and takes the same arrangement from its outline.
set pin_table_file [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "flow/pins.tsv"}]
set pin_rows {}
if {$pin_table_file ne ""} {
  set pin_table [open $pin_table_file]
  foreach line [split [read $pin_table] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend pin_rows [split $line \t]
    }
  }
  close $pin_table
} else {
  set edge_pin_pitch 0.84         ;# two Metal3 tracks on the long edges
  set south_pin_pitch 0.96        ;# two Metal2 tracks on the south edge
  set egress_below_north 100.0    ;# um, top egress pin under the north zone
  proc bus_pins {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pins "$name\[$bit\]"
    }
    return $pins
  }
  proc edge_column {names layer x y_start pitch} {
    set rows {}
    set y $y_start
    foreach name $names {
      lappend rows [list $name $layer [format %.3f $x] [format %.3f [snap $y 0.0 0.42]] 0.720 0.200]
      set y [expr {$y + $pitch}]
    }
    return $rows
  }
  proc south_row {names x_start pitch} {
    set rows {}
    set x $x_start
    foreach name $names {
      lappend rows [list $name Metal2 [format %.3f [snap $x 0.0 0.48]] 0.360 0.200 0.720]
      set x [expr {$x + $pitch}]
    }
    return $rows
  }

  # Each path's clock sits in the middle of its data pins.
  set rx_names {}
  foreach path {a b} {
    set data [bus_pins rx_${path}_data 32]
    lappend rx_names {*}[concat rx_${path}_valid rx_${path}_sop rx_${path}_eop [bus_pins rx_${path}_empty 2] \
      rx_${path}_rst_n [lrange $data 0 15] rx_${path}_clk [lrange $data 16 31]]
  }
  set channel_middle [expr {($buffer_a_y + $buffer_height + $buffer_b_y) / 2}]
  set rx_start [expr {$channel_middle - [llength $rx_names] * $edge_pin_pitch / 2}]
  set pin_rows [edge_column $rx_names Metal3 0.36 $rx_start $edge_pin_pitch]

  set eg_names [concat eg_valid eg_sop eg_ready eg_error eg_eop [bus_pins eg_empty 3] [bus_pins eg_data 64]]
  set eg_start [expr {$north_zone_y - $egress_below_north - [llength $eg_names] * $edge_pin_pitch}]
  lappend pin_rows {*}[edge_column $eg_names Metal3 [expr {$die_ux - 0.36}] $eg_start $edge_pin_pitch]

  # Controls and scan outputs a third of the way from the buffers' east edge
  # to the core's, scan inputs two thirds of the way.
  set buffers_east [expr {$core_lx + $buffer_width}]
  set controls [concat core_clk rst_n scan_clk scan_en scan_mode [bus_pins scan_out $scan_chain_count]]
  lappend pin_rows {*}[south_row $controls [expr {$buffers_east + ($core_ux - $buffers_east) / 3}] $south_pin_pitch]
  lappend pin_rows {*}[south_row [bus_pins scan_in $scan_chain_count] \
    [expr {$buffers_east + 2 * ($core_ux - $buffers_east) / 3}] $south_pin_pitch]
}
set placed_pins {}
foreach row $pin_rows {
  lassign $row name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_pins $name
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getName] ni $placed_pins} {
    error "pin [$bterm getName] is not placed"
  }
}
puts "signal pins placed[expr {$pin_table_file ne "" ? " from $pin_table_file" : " by the outline"}]: [llength $placed_pins]"

# SCAN FLOPS
# Every flop is rebuilt as its scan twin under the same name, because the scan
# commands fail on this kit once the grid is built. Scan data stays open for
# stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped"

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
  }
}
puts [format "Cells with scan %.0f um2, utilization %.1f%%" $cell_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $build/2_floorplan.odb
