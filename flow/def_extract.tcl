# Reads a DEF (CHECK_DEF) on the kit's LEF views, as sign-off reads the final
# DEF, extracts it and writes its SPEF (CHECK_SPEF). The join check of the
# final DEF runs it on the whole layout and on one net at a time.
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set path $platform_dir/lef/$master.lef
  read_lef [expr {[file exists $path] ? $path : "$sram_dir/lef/$master.lef"}]
}
read_def $::env(CHECK_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "def_extract: wrote $::env(CHECK_SPEF)"
