set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/gse_dedup"}]
set placed [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build/4_place.def"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $placed

# Supply straps hide the cells, so only cells, macros and signal wires are drawn.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# A placed design shows its cell density, a routed one its signal wires.
# A picture of marked cells (an ECO's new cells, the register clock gates)
# shows them over the layout without wires.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
  # Nets named in PICTURE_NETS are drawn in a second colour.
  if {[info exists ::env(PICTURE_NETS)]} {
    foreach name $::env(PICTURE_NETS) {
      select -type Net -name $name -highlight 1
    }
  }
} elseif {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  gui::set_display_controls "Instances/Physical/*" visible false
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# The view has no size offscreen, so the die is named as the area. With
# PICTURE_MARGIN the area is the box of the marked cells, widened by that
# margin in um, and drawn 1200 pixels tall.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
set pixels 600.0
if {[info exists ::env(PICTURE_MARGIN)]} {
  set boxes {}
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $boxes]} {
    error "no cell matches $::env(PICTURE_HIGHLIGHT)"
  }
  set margin $::env(PICTURE_MARGIN)
  set low_x [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($units) - $margin}]
  set low_y [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($units) - $margin}]
  set high_x [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($units) + $margin}]
  set high_y [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($units) + $margin}]
  set area [list [expr {max($low_x, [lindex $area 0])}] [expr {max($low_y, [lindex $area 1])}] \
    [expr {min($high_x, [lindex $area 2])}] [expr {min($high_y, [lindex $area 3])}]]
  set pixels 1200.0
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/layout.png"}]
save_image -area $area -resolution [expr {([lindex $area 3] - [lindex $area 1]) / $pixels}] [file normalize $picture]
