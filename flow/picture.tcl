set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/gse_dedup"}]
set placed [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build/4_place.def"}]
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $placed

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
# The view has no size offscreen, so the die is named as the area.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
save_image -area $area -resolution [expr {[lindex $area 3] / 1400.0}] [file normalize $build/layout.png]
