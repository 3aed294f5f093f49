# PATHS
set design gse_dedup
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set corner $::env(VIEW_CORNER)
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set figures $build/view_figures
file mkdir $views $figures

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ONE CORNER
# Each session loads one corner only, because with several loaded a view
# written at the fast corner takes the slow clock-to-output.
# The typical view is timed on the nominal extraction.
if {$corner ni {slow typical fast}} {
  error "VIEW_CORNER must be slow, typical or fast, not '$corner'"
}
set cell_suffix [dict get {slow _slow_1p08V_125C.lib typical _typ_1p20V_25C.lib fast _fast_1p32V_m40C.lib} $corner]
set macro_suffix [dict get {slow _slow_1p08V_125C.lib typical _typ_1p20V_25C.lib fast _fast_1p32V_m55C.lib} $corner]
set corner_spef $build/[dict get {slow 6_route_max typical 6_route fast 6_route_min} $corner].spef

read_liberty $platform_dir/lib/sg13g2_stdcell$cell_suffix
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set path $platform_dir/lib/$master$macro_suffix
  if {![file exists $path]} {
    set path $sram_dir/lib/$master$macro_suffix
  }
  read_liberty $path
}

# The routed design with this corner's extraction. The SDC goes in between
# two reads of the SPEF: the mean clock arrival is then taken on extracted
# clock nets, and the port loads that the SDC sets are timed with them.
proc read_routed_block {sdc} {
  global build corner_spef
  source scripts/routed_parasitics.tcl
  read_db $build/6_final.odb
  read_routed_parasitics $corner_spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $corner_spef
}
