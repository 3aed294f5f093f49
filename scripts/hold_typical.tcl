set design gse_dedup
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set hold_limit [expr {[info exists ::env(HOLD_SLACK_LIMIT)] ? $::env(HOLD_SLACK_LIMIT) : 0.0}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# TYPICAL LIBRARIES
# The typical views are read here and not through flow/setup.tcl, because its
# slow and fast corners would take the delays of any library read after them.
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set view $platform_dir/lib/${master}_typ_1p20V_25C.lib
  if {![file exists $view]} {
    set view $sram_dir/lib/${master}_typ_1p20V_25C.lib
  }
  read_liberty $view
}
set typical_libraries [lmap library [get_libs *] {get_name $library}]

read_db $build/6_route.odb

# MODES
set ::clock_tree_built 1
set_mode func
define_scene func_typical -mode func -liberty $typical_libraries
read_sdc sdc/${design}_func.sdc
set_mode shift
define_scene shift_typical -mode shift -liberty $typical_libraries
read_sdc -mode shift sdc/${design}_shift.sdc
set_mode func

# NOMINAL PARASITICS
source scripts/routed_parasitics.tcl
read_routed_parasitics $build/6_route.spef

# HOLD AND SETUP
set failures 0
foreach {mode scene} {func func_typical shift shift_typical} {
  set hold [sta::worst_slack -min -scene $scene]
  set setup [sta::worst_slack -max -scene $scene]
  if {$hold > 1e6 || $setup > 1e6} {
    puts "FAIL  $mode: no timed hold or setup checks at typical"
    incr failures
    continue
  }
  set misses [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_limit \
    -group_path_count 100000 -endpoint_path_count 1]
  set result [expr {$hold >= $hold_limit ? "ok  " : "FAIL"}]
  puts [format "%s  %-5s typical hold WNS %.3f ns (limit %.3f), %d ends under the limit" \
    $result $mode $hold $hold_limit [llength $misses]]
  puts [format "info  %-5s typical setup WNS %.3f ns" $mode $setup]
  if {$result eq "FAIL"} {
    incr failures
  }
  report_checks -path_delay min -scenes $scene -digits 3
}

if {$failures} {
  puts "$failures typical-corner checks failed"
  exit 1
}
puts "hold is met at typical in both modes"
